# Setup repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] bank_latency.tcl]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Repair setup at the slow corner, then legalize what repair added
repair_timing_helper -setup
# Free the LLC link's cells for the legalizer, since repair may have
# widened them in place
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
set violations [check_placement -verbose]
puts "repair: $violations placement violations"
estimate_parasitics -placement
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
