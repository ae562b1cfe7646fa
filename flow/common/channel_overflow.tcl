# Overflow of a bank's global route, in its three SRAM pin channels and in
# all, read from the router's congestion report. Shared by the placed
# bank's trial route and the bank's global-route stage.

proc bank_channel_inside {x y area} {
  lassign $area x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Write the report to report_file and print it; return the total overflow
proc bank_channel_overflow {block congestion_file report_file title} {
  # Find the three pin channels between the SRAM pairs
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $srams] != 6} {
    error "bank_channel_overflow: found [llength $srams] SRAMs, not 6"
  }
  set srams [lsort -integer -index 0 $srams]
  set channels {}
  foreach {west east} $srams {
    lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
  }

  # Sum the overflow of the congested gcells, in the channels and in all. The
  # router writes one record of four lines for each gcell.
  set total 0
  set gcells 0
  set in_channel {0 0 0}
  set overflow ""
  if {[file exists $congestion_file]} {
    set congestion [open $congestion_file r]
    while {[gets $congestion line] >= 0} {
      if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line]} {
        set overflow ""
      } elseif {[regexp {^\s+srcs: } $line]} {
        continue
      } elseif {[regexp {^\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)$} $line -> overflow]} {
        continue
      } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        if {$overflow eq ""} {
          error "bank_channel_overflow: a gcell at ($x0, $y0) has no overflow line"
        }
        incr gcells
        incr total $overflow
        set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
        set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
        for {set index 0} {$index < 3} {incr index} {
          if {[bank_channel_inside $x $y [lindex $channels $index]]} {
            lset in_channel $index [expr {[lindex $in_channel $index] + $overflow}]
          }
        }
      } else {
        close $congestion
        error "bank_channel_overflow: unparsed line in $congestion_file: $line"
      }
    }
    close $congestion
  }

  # Write the report
  set report [open $report_file w]
  puts $report $title
  puts $report "overflow: $total in $gcells congested gcells"
  set names {"sharer 0 and 1" "tag 0 and 1" "sharer 2 and 3"}
  for {set index 0} {$index < 3} {incr index} {
    lassign [lindex $channels $index] x0 y0 x1 y1
    puts $report [format "channel of %s (x %.3f to %.3f um): overflow %d" [lindex $names $index] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [lindex $in_channel $index]]
  }
  close $report
  puts [exec cat $report_file]
  return $total
}
