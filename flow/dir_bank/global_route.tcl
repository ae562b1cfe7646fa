# dir_bank global route

# The stock stage stops on its route after power recovery, which has no
# option to finish congested. This stage routes, allowed to finish
# congested, repairs timing on the routed estimate unless
# SKIP_INCREMENTAL_REPAIR is set, and writes what detailed routing reads.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# The SRAMs are timed on the built tree, not on the ideal latency of the
# placement constraints (see post_cts.tcl)
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]

# Put back the port buffers that repair removed, before the route
source [file join [file dirname [info script]] .. common port_nets.tcl]
if {[restore_port_buffers BUFx4f_ASAP7_75t_L grt_port_buffer] > 0} {
  detailed_placement
}

log_cmd pin_access
set congestion_file $::env(REPORTS_DIR)/congestion.rpt
file delete -force $congestion_file
log_cmd global_route -congestion_report_file $congestion_file {*}$::env(GLOBAL_ROUTE_ARGS)

# Overflow in the pin channels and in all
source [file join [file dirname [info script]] .. common channel_overflow.tcl]
bank_channel_overflow [ord::get_db_block] $congestion_file $::env(REPORTS_DIR)/global_route_channels.rpt \
  "global route after the clock tree"

# Time the routed estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Repair slew, setup and hold on the routed estimate, legalize, and route
# the nets that changed. The incremental route may finish congested too.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  global_route -start_incremental
  protect_port_nets
  repair_design_helper
  repair_timing_helper -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
  detailed_placement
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
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
