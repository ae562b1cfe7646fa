# LLC link repeaters in the channel between B3 and B4

# The LLC pins stand on the south edge between B3 and B4, and their
# registers in the hub, about 165 um north in the band. Without a cell in
# the channel the port's own buffer sits in the hub and drives the whole
# channel, which breaks the transition limit at the pin. Put each port's
# buffer at the pin and two BUFx12f repeaters up the channel, fixed on the
# channel's rows, before repair_design sees the nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::llc_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# The channel's rows, west to east edge and south to north, from the rows
# whose extent lies between the two banks
set west [[[$block findInst u_bank_3] getBBox] xMax]
set east [[[$block findInst u_bank_4] getBBox] xMin]
set north [[[$block findInst u_bank_4] getBBox] yMax]
set ::llc_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] <= $north } {
    lappend ::llc_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSite] [$row getOrient]]
  }
}
set ::llc_rows [lsort -integer -index 0 $::llc_rows]
if { [llength $::llc_rows] == 0 } {
  error "llc: no rows in the channel between B3 and B4"
}

# Cells already in the channel (taps and end caps), by row
set ::llc_used [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] <= $north } {
    dict lappend ::llc_used [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Place a cell fixed on the first free site at or above a height
proc llc_place { inst y } {
  set width [[$inst getMaster] getWidth]
  foreach row $::llc_rows {
    lassign $row row_y row_west row_east site orient
    if { $row_y < $y } {
      continue
    }
    set step [$site getWidth]
    set used {}
    if { [dict exists $::llc_used $row_y] } {
      set used [dict get $::llc_used $row_y]
    }
    for { set x [expr { $row_west + 4 * $step }] } { $x + $width <= $row_east - 4 * $step } { incr x $step } {
      set free 1
      foreach span $used {
        lassign $span a b
        if { $x < $b && $x + $width > $a } {
          set free 0
          break
        }
      }
      if { $free } {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend ::llc_used $row_y [list $x [expr { $x + $width }]]
        return
      }
    }
  }
  error "llc: no free site for [$inst getName] above [expr { $y / 1000.0 }] um"
}

# Chain a net through a repeater at each height and return the last net
proc llc_repeat { net heights indices name } {
  set block [ord::get_db_block]
  set current $net
  foreach height $heights index $indices {
    set inst [odb::dbInst_create $block $::llc_repeater llc_${name}_$index]
    set next [odb::dbNet_create $block llc_${name}_${index}_net]
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $next
    llc_place $inst $height
    set current $next
  }
  return $current
}

# Heights of the port buffer and the two repeaters
set heights [list [expr { 1 * $dbu }] [expr { 56 * $dbu }] [expr { 111 * $dbu }]]

set ports 0
set repeaters 0
set unread 0
foreach bterm [$block getBTerms] {
  if { ![string match llc_* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    error "llc: [$bterm getName] has no net"
  }
  # Skip the inputs that nothing reads
  if { [llength [$net getITerms]] == 0 && [$bterm getIoType] eq "INPUT" } {
    incr unread
    continue
  }

  # The cell at the port: its buffer, or a tie cell on an output held low
  set port_cell NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|TIE)} [[$inst getMaster] getName]] } {
      set port_cell $inst
    }
  }
  if { $port_cell eq "NULL" || [llength [$net getITerms]] != 1 } {
    error "llc: [$bterm getName] is not driven or loaded by one buffer or tie cell"
  }
  llc_place $port_cell [lindex $heights 0]
  incr ports
  if { [string match TIE* [[$port_cell getMaster] getName]] } {
    continue
  }
  set name [$bterm getName]
  regsub -all {[][]} $name _ name
  if { [$bterm getIoType] eq "INPUT" } {
    # Port, buffer, repeaters, then the loads
    set inner [[$port_cell findITerm Y] getNet]
    set loads [$inner getITerms]
    set last [llc_repeat $inner [lrange $heights 1 end] {1 2} $name]
    foreach term $loads {
      if { [$term getInst] ne $port_cell } {
        $term disconnect
        $term connect $last
      }
    }
  } else {
    # Driver, repeaters, buffer, then the port
    set input [$port_cell findITerm A]
    set driven [$input getNet]
    $input disconnect
    $input connect [llc_repeat $driven [lreverse [lrange $heights 1 end]] {2 1} $name]
  }
  incr repeaters 2
}
puts "llc: $ports port cells at the pins and $repeaters repeaters up the channel, $unread inputs unread"
