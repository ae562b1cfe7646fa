# Rows on the die's edge

# The hub's column reaches the south edge, and the rail under its first row
# would lie on the die's edge, where pdngen drops its vias (PDN-0195 on
# S17: the VSS rail of that row joined no strap). Remove that row with its
# taps before the grid is built.
set block [ord::get_db_block]
set die [$block getDieArea]
set removed_rows 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] == [$die yMin] } {
    set box [$row getBBox]
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if { [$inst_box yMin] == [$box yMin] && [$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] } {
        if { [[$inst getMaster] getType] eq "BLOCK" } {
          continue
        }
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "edge rows: $removed_rows rows on the south edge removed"
