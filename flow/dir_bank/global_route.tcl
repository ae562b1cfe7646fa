# dir_bank global route

# The stock stage stops on its route after power recovery, which has no
# option to finish congested. This stage routes once, allowed to finish
# congested, and writes what detailed routing reads.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Time the routed estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
