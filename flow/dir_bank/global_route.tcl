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

# Repair on the routed estimate unless SKIP_INCREMENTAL_REPAIR is set
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  source [file join [file dirname [info script]] .. common repair_routed.tcl]
  repair_routed_estimate {}
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
