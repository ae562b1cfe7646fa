# Placement report

# Read the placed database with the flow's corners and the sign-off
# constraints, which state the A0 figures
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(REPAIR_STEPPING)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(REPORT_DIR)/place_timing.rpt
set report [open $report_file w]

# Report slow-corner setup
set slow [sta::find_scene slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
puts $report "slow corner setup: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"

# Count the cells, SRAMs and taps apart
set cells 0
set taps 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {![$master isFiller]} {
    incr cells
  }
}
puts $report "instances: $cells cells, $taps taps, $macros SRAMs"

# List the five worst endpoints
puts $report "\nfive worst paths (slack ps, start, end)"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8.1f  %s  %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# Write the worst path in full
sta::redirect_file_append_begin $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators -scenes slow
sta::redirect_file_end
puts [exec cat $report_file]

# Save a picture of the placed bank
save_image -resolution 0.1 $::env(REPORT_DIR)/placed.png
puts "report_place.tcl: wrote $::env(REPORT_DIR)/placed.png"
