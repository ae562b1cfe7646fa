# Timing views and abstract of a level

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set odb $::env(VIEW_ODB)
set stage $::env(VIEW_STAGE)
set cell $::env(DESIGN_NAME)
puts "views: $cell $corner corner from $odb, stage $stage"

# Read the corner's cells and the macros, the SRAM with its typical view only
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(VIEW_TYPICAL_MACROS)] }
  default { error "views: no corner $corner" }
}
read_db $odb
foreach lib $libs {
  read_liberty $lib
}

# Keep the clock port free of its driving cell, which write_timing_model
# would otherwise add to every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  set ports [lindex $args end]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [get_ports $ports] {
    if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
      lappend kept $port
    }
  }
  if { [llength $kept] > 0 } {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built [expr { $stage >= 4 }]
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Estimate wires once the cells are placed
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $odb].spef
if { $stage >= 6 } {
  if { ![file exists $spef] } {
    error "views: $odb is routed but has no $spef"
  }
  read_spef $spef
} elseif { $stage >= 3 } {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# Write the timing view, then the abstract once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
puts "views: wrote $views/${cell}_$corner.lib"
if { $::env(VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
  puts "views: wrote $views/$cell.lef"
}
