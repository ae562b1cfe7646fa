# Bank row along the south edge

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster dir_bank]
set bank_width [expr { [$bank getWidth] / double($dbu) }]
set bank_height [expr { [$bank getHeight] / double($dbu) }]

# Place B0 to B7 west to east, pins facing the band. The bank's request
# pins lie at the west end of its north edge, so the banks west of the hub
# are mirrored to bring them to the end nearest the hub.
for { set index 0 } { $index < 8 } { incr index } {
  set x [slice_bank_x $index $bank_width $bank_height]
  set orientation [expr { $index < 4 ? "MY" : "R0" }]
  place_macro -macro_name u_bank_$index -location [list $x 0] -orientation $orientation -exact
  [$block findInst u_bank_$index] setPlacementStatus LOCKED
}

# Check the channels and the hub's column between B3 and B4
set limit 12.0
set column [slice_column $bank_width $bank_height]
for { set index 1 } { $index < 8 } { incr index } {
  set west [[[$block findInst u_bank_[expr { $index - 1 }]] getBBox] xMax]
  set east [[[$block findInst u_bank_$index] getBBox] xMin]
  set gap [expr { ($east - $west) / double($dbu) }]
  if { $index == 4 } {
    puts [format "banks: hub column B3-B4 %.3f um" $gap]
    if { abs($gap - $column) > 0.001 } {
      error "the column between B3 and B4 is $gap um, not $column um"
    }
    continue
  }
  puts [format "banks: channel B%d-B%d %.3f um" [expr { $index - 1 }] $index $gap]
  if { $gap > $limit || $gap < 0 } {
    error "channel B[expr { $index - 1 }]-B$index is $gap um, outside 0 to $limit um"
  }
}
