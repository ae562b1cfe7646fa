# Global route of the placed bank

source $::env(SCRIPTS_DIR)/util.tcl
if {![file exists $::env(ROUTE_ODB)]} {
  error "route_global.tcl: no database $::env(ROUTE_ODB)"
}
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# Route with the platform's layer adjustments. The placed bank has no clock
# tree yet, so its ideal clock net is left out by the fanout limit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set congestion_file $::env(REPORT_DIR)/route_congestion.rpt
file delete -force $congestion_file
set start [clock seconds]
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $congestion_file -verbose
set route_seconds [expr {[clock seconds] - $start}]

# Overflow in the pin channels and in all
source [file join [file dirname [info script]] channel_overflow.tcl]
set total [bank_channel_overflow $block $congestion_file $::env(REPORT_DIR)/route_global.rpt \
  "global route of $::env(ROUTE_ODB) took $route_seconds s"]
if {$total > 0} {
  error "route_global.tcl: global route left an overflow of $total"
}
