# Placement setup repair

# Read the detailed placement at the slow corner alone. The sign-off
# constraints are read with the flow's REPAIR_STEPPING, so repair works to
# the B0 figures.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file exists $::env(REPAIR_INPUT_ODB)]} {
  error "repair_place.tcl: no database $::env(REPAIR_INPUT_ODB)"
}
read_db $::env(REPAIR_INPUT_ODB)
if {$::env(REPAIR_STEPPING) ne "B0"} {
  error "repair_place.tcl: REPAIR_STEPPING is '$::env(REPAIR_STEPPING)', not B0"
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set report_file $::env(REPORT_DIR)/place_repair.rpt
set report [open $report_file w]
set slow [sta::find_scene slow]

# Report setup before repair
proc setup_figures {scene} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  return "WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
}
set instances_before [llength [[ord::get_db_block] getInsts]]
puts $report "before repair: [setup_figures $slow], $instances_before instances"
puts "repair_place.tcl: before repair [setup_figures $slow]"

# Repair setup at the slow corner
set start [clock seconds]
repair_timing_helper -setup
set repair_seconds [expr {[clock seconds] - $start}]

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "repair_place.tcl: $violations placement violations after repair"
}

# Join the new cells to the supplies
global_connect

# Report setup after repair
estimate_parasitics -placement
set instances_after [llength [[ord::get_db_block] getInsts]]
puts $report "after repair:  [setup_figures $slow], $instances_after instances"
puts $report "repair took $repair_seconds s"
close $report
puts [exec cat $report_file]

write_db $::env(REPAIR_OUTPUT_ODB)
puts "repair_place.tcl: wrote $::env(REPAIR_OUTPUT_ODB)"
