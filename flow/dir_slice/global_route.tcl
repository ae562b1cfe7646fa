# dir_slice global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Route, allowed to finish congested so that the report shows where
log_cmd pin_access
set congestion_file $::env(REPORTS_DIR)/congestion.rpt
file delete -force $congestion_file
log_cmd global_route -congestion_report_file $congestion_file {*}$::env(GLOBAL_ROUTE_ARGS)

# Time the routed estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Repair slew, setup and hold on the routed estimate with margin, legalize,
# and route the nets that changed
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. common port_nets.tcl]
protect_port_nets
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "global_route.tcl: $violations placement violations after repair"
}
estimate_parasitics -global_routing
puts "global_route.tcl: after repair on the routed estimate"
report_tns
report_wns
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
