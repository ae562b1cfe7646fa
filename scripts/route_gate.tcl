# Global route of a database

read_db $::env(ROUTE_GATE_ODB)
set block [ord::get_db_block]
puts "route_gate: block [$block getName]"

# Count the nets that carry route guides
set nets 0
set guided 0
foreach net [$block getNets] {
  incr nets
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "route_gate: nets $nets guided $guided"

# List the marker categories, congestion included
foreach category [$block getMarkerCategories] {
  puts "route_gate: markers [$category getMarkerCount] [$category getName]"
}
puts "route_gate: done"
