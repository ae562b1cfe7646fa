# dir_bank supply pins

# The top feeds the bank from M7 through stacked vias in rows across the
# bank. Pins stand only where those rows cross the bank's M5 straps, so that
# the bank's own drop is measured from its real feed points. The rows are
# evenly spaced, at most 45 um apart, and the lower ones cross the SRAMs.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set core [$block getCoreArea]
set height [ord::dbu_to_microns [$core dy]]
set bottom [ord::dbu_to_microns [$core yMin]]
set rows [expr {int(ceil($height / 45.0))}]
set pitch [expr {$height / $rows}]
set half_length [ord::microns_to_dbu 0.48]

# Put the rows on the M6 track grid, where the top lands them
set row_ys {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$bottom + ($row + 0.5) * $pitch}]
  lappend row_ys [ord::microns_to_dbu [expr {0.016 + 0.064 * round(($y - 0.016) / 0.064)}]]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "supply_pins.tcl: no net $net_name"
  }
  # Drop the pins that pdngen made where the grid meets the die's edge
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] <= [$box getDX]} continue
      foreach y $row_ys {
        if {$y - $half_length < [$box yMin] || $y + $half_length > [$box yMax]} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m5 [$box xMin] [expr {$y - $half_length}] [$box xMax] [expr {$y + $half_length}]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "supply_pins.tcl: no M5 strap of $net_name crosses a via row"
  }
  puts "supply_pins.tcl: $net_name has $pins pins on [llength $row_ys] rows, [format %.2f $pitch] um apart"
}
