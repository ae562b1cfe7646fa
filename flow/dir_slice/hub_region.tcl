# Hub fence

# Fence the hub's units into the band's middle third, under the mesh pins,
# so that the arbiters and the flit registers stay together and only the
# buses to the banks cross the band. The bank reset stages stay free, to
# sit next to their banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bank [[ord::get_db] findMaster dir_bank]
set west [expr { [$die xMin] + [$die dx] / 3 }]
set east [expr { [$die xMin] + 2 * [$die dx] / 3 }]
set south [$bank getHeight]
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
