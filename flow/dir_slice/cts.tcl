# dir_slice clock tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repaired.odb 3_place.sdc
set flow_dir [file dirname [info script]]
source [file join $flow_dir pre_cts.tcl]

# Build the top's trees
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
log_cmd clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets [join $::clock_nets " "]
estimate_parasitics -placement

# Legalize with the band's displacement, since the hub is dense
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

source [file join $flow_dir post_cts.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
