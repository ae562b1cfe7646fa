# Repair at global route

# Repair slew, setup and hold on the routed estimate with the margins of
# the global-route stage, legalize, and route the nets that changed. The
# incremental route may finish congested too.
proc repair_routed_estimate {placement_args} {
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  protect_port_nets
  repair_design_helper
  repair_timing_helper -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
  detailed_placement {*}$placement_args
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "global route: $violations placement violations after repair"
  }
  estimate_parasitics -global_routing
  puts "global route: after repair on the routed estimate"
  report_tns
  report_wns
  report_worst_slack -min
}
