# dir_bank rows

# Drop the rows on the core's south and north edges. Their outer rails
# would lie half outside the die, where pdngen removes their vias, and the
# rails at the foot of the pin channels would then reach no strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "rows.tcl: dropped $dropped rows on the core's edges"
