# dir_bank SRAM placement

# The six SRAMs stand in one row on the south edge, west to east: sharer 0
# and 1, tag 0 and 1, sharer 2 and 3. The SRAM's pins lie on its west edge,
# so the west SRAM of each pair is mirrored (MY) and the pair's pins face
# each other across a pin channel. The pairs abut back to back, and the
# outer SRAMs are flush with the core's west and east edges.
set srams {
  {sharer_0 MY}
  {sharer_1 R0}
  {tag_0    MY}
  {tag_1    R0}
  {sharer_2 MY}
  {sharer_3 R0}
}

# Instance names by role, from the array units
set names [dict create \
  sharer_0 u_sharer_array/u_sharer_sram_0/u_macro \
  sharer_1 u_sharer_array/u_sharer_sram_1/u_macro \
  sharer_2 u_sharer_array/u_sharer_sram_2/u_macro \
  sharer_3 u_sharer_array/u_sharer_sram_3/u_macro \
  tag_0 u_tag_array/u_tag_sram_0/u_macro \
  tag_1 u_tag_array/u_tag_sram_1/u_macro]

set block [ord::get_db_block]
set core [$block getCoreArea]
# Pin channel widths, west to east: sharer 0 and 1, tag 0 and 1, sharer 2 and 3
set channels $::env(SRAM_CHANNELS)
if {[llength $channels] != 3} {
  error "macros.tcl: SRAM_CHANNELS has [llength $channels] widths, not 3"
}

# Check that the query finds exactly the six SRAMs
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend found [$inst getName]
  }
}
if {[llength $found] != 6} {
  error "macros.tcl: found [llength $found] fakeram_256x128 instances, not 6"
}

# Place them west to east
set x [ord::dbu_to_microns [$core xMin]]
set y [ord::dbu_to_microns [$core yMin]]
set previous ""
set pair 0
foreach sram $srams {
  lassign $sram role orientation
  set name [dict get $names $role]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lsearch -exact $found $name] < 0} {
    error "macros.tcl: no SRAM $name for $role"
  }
  set sram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$previous eq "MY" && $orientation eq "R0"} {
    set x [expr {$x + [lindex $channels $pair]}]
    incr pair
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros.tcl: $role $name at ([format %.3f $x], [format %.3f $y]) $orientation"
  set x [expr {$x + $sram_width}]
  set previous $orientation
}

# Check that the row ends on the core's east edge
set east [ord::dbu_to_microns [$core xMax]]
if {abs($x - $east) > 0.001} {
  error "macros.tcl: the SRAM row ends at $x um, the core at $east um"
}
