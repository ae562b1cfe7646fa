# Repair at global route

set ::repair_routed_dir [file dirname [file normalize [info script]]]

# Legalize the repair, route the nets that changed and time the result.
# The incremental route may finish congested too.
proc finish_routed_repair {placement_args what} {
  detailed_placement {*}$placement_args
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "global route: $violations placement violations after $what"
  }
  estimate_parasitics -global_routing
  puts "global route: after $what on the routed estimate"
  report_tns
  report_wns
  report_worst_slack -min
}

# Repair slew, setup and hold with the margins of the global-route stage
proc repair_routed_estimate {placement_args} {
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  protect_port_nets
  repair_design_helper
  repair_timing_helper -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
  finish_routed_repair $placement_args repair
}

# Repair hold alone, with the shift paths in view: scan_en is freed as
# after the tree, and the core chains' scan outputs get the shift mode's
# hold check against the tester (output delay -min 0 at the mean register
# arrival), which the function mode leaves out. Hold repair visits only
# the failing endpoints, so the incremental route stays short, where
# repair_design's sweep of every net did not.
proc repair_routed_hold {placement_args scan_outputs} {
  set_dont_use $::env(DONT_USE_CELLS)
  source [file join $::repair_routed_dir cts_scan_enable.tcl]
  if {[llength $scan_outputs] > 0} {
    source /opt/signoff/sdc.tcl
    unset_path_exceptions -hold -to $scan_outputs
    set_output_delay {*}[at_mean_arrival core_clk] -min 0 $scan_outputs
  }
  global_route -start_incremental
  protect_port_nets
  log_cmd repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) \
    -max_iterations $::env(GRT_HOLD_MAX_ITERATIONS) -verbose
  finish_routed_repair $placement_args "hold repair"
}
