# Hub fence members and legalization

# Add the cells that repair and the repeater trunks left inside the hub's
# fence to its group, because the detailed placer moves every cell out of
# a fence that does not belong to it. Cells over the banks below stay out
# of the group: the placer crashed (vector range check) when a member came
# from outside the fence's rows.
set block [ord::get_db_block]
set group [$block findGroup hub]
if { $group eq "NULL" } {
  error "hub: no group hub"
}
set box [lindex [[$block findRegion hub] getBoundaries] 0]
set added 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
    $group addInst $inst
    incr added
  }
}
puts "hub: $added new cells joined the fence"

# Legalize inside the fence, then take the fence off. check_placement
# crashes on a design with a fence (vector range check), and the stock step
# that follows calls it after its own legalization, which then finds every
# cell in a legal place.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
set region [$block findRegion hub]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "hub: legalized in the fence, fence removed"
