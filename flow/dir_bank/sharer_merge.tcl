# Sharer merge placement

# Lift the sharer array's cells that global placement left in the tag
# channel to the rows above the channel's mouth. They merge the two sharer
# pairs' vectors and lie on the straight line between the sharer channels,
# but with M2 to M4 blocked over the SRAMs each of their nets would have to
# leave one channel and come down another, through the tag channel's mouth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $srams] != 6} {
  error "sharer_merge.tcl: found [llength $srams] SRAMs, not 6"
}
set srams [lsort -integer -index 0 $srams]
set tag_west [[[lindex $srams 2 1] getBBox] xMax]
set tag_east [[[lindex $srams 3 1] getBBox] xMin]
set sram_top [[[lindex $srams 2 1] getBBox] yMax]

# Stack them over the first 3 um above the keep-out, in their own order
set lifted 0
foreach inst [$block getInsts] {
  if {![string match u_sharer_array/* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $tag_west && $x < $tag_east && $y < $sram_top} {
    set row_y [expr {$sram_top + (1000 + ($lifted % 11) * 270) * $dbu / 1000}]
    $inst setLocation $x $row_y
    incr lifted
  }
}
puts [format "sharer_merge.tcl: lifted %d sharer cells out of the tag channel (%.3f to %.3f um) above %.3f um" \
  $lifted [ord::dbu_to_microns $tag_west] [ord::dbu_to_microns $tag_east] [ord::dbu_to_microns $sram_top]]
