# Bank row along the south edge

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster dir_bank]
set bank_width [expr { [$bank getWidth] / double($dbu) }]

# Place B0 to B7 west to east, pins facing the band
for { set index 0 } { $index < 8 } { incr index } {
  set x [slice_bank_x $index $bank_width]
  place_macro -macro_name u_bank_$index -location [list $x 0] -orientation R0 -exact
  [$block findInst u_bank_$index] setPlacementStatus LOCKED
}

# Check the channels
set limit 12.0
for { set index 1 } { $index < 8 } { incr index } {
  set west [[[$block findInst u_bank_[expr { $index - 1 }]] getBBox] xMax]
  set east [[[$block findInst u_bank_$index] getBBox] xMin]
  set channel [expr { ($east - $west) / double($dbu) }]
  puts [format "banks: channel B%d-B%d %.3f um" [expr { $index - 1 }] $index $channel]
  if { $channel > $limit || $channel < 0 } {
    error "channel B[expr { $index - 1 }]-B$index is $channel um, outside 0 to $limit um"
  }
}

