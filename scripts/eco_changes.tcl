# Cell list of a database

# Write a line for every instance: name, master, x and y in database units,
# orientation and kind (standard, fill, tap or macro)
proc write_cell_list {block file} {
  set out [open $file w]
  puts $out "# cells of [$block getName]: name, master, x, y, orientation, kind"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[$master isFiller]} {
      set kind fill
    } else {
      set kind standard
    }
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] [$master getName] $x $y [$inst getOrient] $kind] \t]
  }
  close $out
}

# List the database that ECO_CHANGES_ODB names, when run on its own
if {[info exists ::env(ECO_CHANGES_ODB)] && [info exists ::env(ECO_CHANGES_LIST)]} {
  read_db $::env(ECO_CHANGES_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "eco_changes.tcl: $::env(ECO_CHANGES_ODB) holds no design"
  }
  write_cell_list $block $::env(ECO_CHANGES_LIST)
  puts "eco_changes.tcl: [llength [$block getInsts]] instances of $::env(ECO_CHANGES_ODB) listed"
}
