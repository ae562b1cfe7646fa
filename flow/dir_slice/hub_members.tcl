# Hub fence members

# Add the cells that repair and the repeater trunks left inside the hub's
# fence to its group, because the detailed placer moves every cell outside
# a fence that does not belong to it.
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
