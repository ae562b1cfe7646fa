# Global route of the placed bank

source $::env(SCRIPTS_DIR)/util.tcl
if {![file exists $::env(ROUTE_ODB)]} {
  error "route_global.tcl: no database $::env(ROUTE_ODB)"
}
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# Route with the platform's layer adjustments. The placed bank has no clock
# tree yet, so its ideal clock net is left out by the fanout limit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set congestion_file $::env(REPORT_DIR)/route_congestion.rpt
file delete -force $congestion_file
set start [clock seconds]
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $congestion_file -verbose
set route_seconds [expr {[clock seconds] - $start}]

# Find the three pin channels between the SRAM pairs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $srams] != 6} {
  error "route_global.tcl: found [llength $srams] SRAMs, not 6"
}
set srams [lsort -integer -index 0 $srams]
set channels {}
foreach {west east} $srams {
  lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
}

# Sum the overflow of the congested gcells, in the channels and in all. The
# router writes one record of four lines for each gcell.
proc inside {x y area} {
  lassign $area x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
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
        error "route_global.tcl: a gcell at ($x0, $y0) has no overflow line"
      }
      incr gcells
      incr total $overflow
      set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
      set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
      for {set index 0} {$index < 3} {incr index} {
        if {[inside $x $y [lindex $channels $index]]} {
          lset in_channel $index [expr {[lindex $in_channel $index] + $overflow}]
        }
      }
    } else {
      close $congestion
      error "route_global.tcl: unparsed line in $congestion_file: $line"
    }
  }
  close $congestion
}

# Write the report
set report_file $::env(REPORT_DIR)/route_global.rpt
set report [open $report_file w]
puts $report "global route of $::env(ROUTE_ODB) took $route_seconds s"
puts $report "overflow: $total in $gcells congested gcells"
set names {"sharer 0 and 1" "tag 0 and 1" "sharer 2 and 3"}
for {set index 0} {$index < 3} {incr index} {
  lassign [lindex $channels $index] x0 y0 x1 y1
  puts $report [format "channel of %s (x %.3f to %.3f um): overflow %d" [lindex $names $index] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [lindex $in_channel $index]]
}
close $report
puts [exec cat $report_file]
if {$total > 0} {
  error "route_global.tcl: global route left an overflow of $total"
}
