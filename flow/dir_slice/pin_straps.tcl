# Keep the edge pins off the supply straps
#
# The pin placer puts pins on the M5 tracks of the north and south edges
# without regard to the M5 supply straps, which run to the die's edge. On
# S13 three mesh_inv_flit pins stood on a strap at x = 629.1 um and left
# the routed top's only shorts and all 11 of its routing violations. This
# PRE_IO_PLACEMENT_TCL hook adds an -exclude interval to PLACE_PINS_ARGS
# for every vertical strap on the pin layer that reaches the north edge,
# widened by SLICE_PIN_STRAP_CLEARANCE on each side. The south edge is left
# as it was: its LLC pins fill the 11.88 um channel between B3 and B4, where
# the group needs every track, and none of them met a strap on S13.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set clearance $::env(SLICE_PIN_STRAP_CLEARANCE)
set reach [expr { round(1.0 * $dbu) }]

set intervals {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne $pin_layer || [$box getDY] <= [$box getDX] } {
        continue
      }
      set x1 [expr { [$box xMin] / double($dbu) - $clearance }]
      set x2 [expr { [$box xMax] / double($dbu) + $clearance }]
      if { [$box yMax] >= [$die yMax] - $reach } {
        lappend intervals [format "top:%.3f-%.3f" $x1 $x2]
      }
    }
  }
}
set intervals [lsort -unique $intervals]
if { [llength $intervals] == 0 } {
  error "pin_straps.tcl: no $::env(IO_PLACER_V) strap reaches the north edge"
}
set excludes {}
foreach interval $intervals {
  lappend excludes -exclude $interval
}
set ::env(PLACE_PINS_ARGS) [concat $::env(PLACE_PINS_ARGS) $excludes]
puts "pin_straps.tcl: [llength $intervals] strap intervals kept free of pins on $::env(IO_PLACER_V)"
