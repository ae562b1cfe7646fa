# Hub fence

# Fence the hub's units into the column between B3 and B4, from the LLC
# pins on the south edge to the mesh pins on the north edge, so that the
# arbiters and the flit registers stay together and the banks' buses
# converge on the column's full height. The bank reset stages stay free,
# to sit next to their banks.
source [file join [file dirname [info script]] plan.tcl]

# The banks are placed after this step, so take the column from the plan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bank [[ord::get_db] findMaster dir_bank]
set bank_width [expr { [$bank getWidth] / double($dbu) }]
set bank_height [expr { [$bank getHeight] / double($dbu) }]
set west [expr { int(round(([slice_bank_x 3 $bank_width $bank_height] + $bank_width) * $dbu)) }]
set east [expr { int(round([slice_bank_x 4 $bank_width $bank_height] * $dbu)) }]
set south [$die yMin]
set north [$die yMax]

set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region $west $south $east $north
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region hub]

set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_(ingress|egress|csr)[./]} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  error "hub: no cells of u_ingress, u_egress or u_csr"
}
puts [format "hub: %d cells fenced in %.1f to %.1f um, %.1f to %.1f um" $members \
  [expr { $west / double($dbu) }] [expr { $east / double($dbu) }] \
  [expr { $south / double($dbu) }] [expr { $north / double($dbu) }]]
