# dir_slice global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Take the tree builder's non-default rules off its nets. With them, the
# router gave up the rule one net at a time and restarted its congestion
# rounds after each, for over an hour (S10 and S12).
set block [ord::get_db_block]
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "global_route.tcl: non-default rule taken off $relaxed clock nets"

# Keep the clock nets on the platform's clock layers, M4 to M7, near the M5
# wire that the tree was balanced on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route, allowed to finish congested so that the report shows where. The
# router's pin access is left out, because it finds no access point on the
# banks' M3 pins (DRT-0073, run S10).
set congestion_file $::env(REPORTS_DIR)/congestion.rpt
file delete -force $congestion_file
log_cmd global_route -congestion_report_file $congestion_file {*}$::env(GLOBAL_ROUTE_ARGS)

# Time the routed estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Keep the route before repair, to restart from
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

# Repair on the routed estimate, unless the top is still congested. There
# each repair buffer sends the router's incremental maze search through the
# congested gcells, and S13's repair_design made no progress in 15 minutes.
set congested 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  set congested [regexp -all {violation type:} [read $file]]
  close $file
}
puts "global_route.tcl: $congested congested gcell edges"
if {$congested > 0} {
  puts "global_route.tcl: no repair on the routed estimate, since the route is congested"
} elseif {$::env(SLICE_GRT_REPAIR) eq "hold"} {
  source [file join [file dirname [info script]] .. common port_nets.tcl]
  source [file join [file dirname [info script]] .. common repair_routed.tcl]
  # Chains 0 to 15 shift on core_clk; chain 16's output has its cfg_clk
  # budget in both modes already
  set scan_outputs {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  repair_routed_hold $::env(DETAIL_PLACEMENT_ARGS) $scan_outputs
} elseif {$::env(SLICE_GRT_REPAIR)} {
  source [file join [file dirname [info script]] .. common port_nets.tcl]
  source [file join [file dirname [info script]] .. common repair_routed.tcl]
  repair_routed_estimate $::env(DETAIL_PLACEMENT_ARGS)
} else {
  puts "global_route.tcl: no repair on the routed estimate (SLICE_GRT_REPAIR = 0)"
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
