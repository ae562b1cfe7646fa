# Clock transition of one level

proc record {key args} {
  puts [string trimright "own_transition: $key [join $args { }]"]
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "own_transition: the setting $name is missing"
  }
  return [string trim $::env($name)]
}

# Read the settings
set corner [setting OWN_CORNER]
set mode [setting OWN_MODE]
set design [setting OWN_DESIGN]
set libraries [setting OWN_LIBS]
set netlist [setting OWN_NETLIST]
set spef [setting OWN_SPEF]
set sdc [setting OWN_SDC]
set limit [setting OWN_CLOCK_TRANSITION]
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    error "own_transition: no file $file"
  }
}
record session corner=$corner mode=$mode design=$design sdc=$sdc
record inputs netlist=$netlist spef=$spef
set start [clock seconds]

# Read the level with its parasitics
foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist
link_design $design
read_spef $spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Hold each clock gate's test enable at 0 where the mode holds it at 1,
# since OpenSTA passes no clock edge through such a gate and the pins
# behind it would not count as clock pins.
set opened 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || ![get_property $cell is_clock_gate]} continue
  set pin [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
    incr opened
  }
}
record constraints clock_gates_opened=$opened

# Read the transition at every pin of the clock trees
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {$slews eq {}} {
  error "own_transition: no clock tree pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
foreach entry [lrange $slews 0 9] {
  record clock_pin slew=[format %.1f [lindex $entry 0]] pin=[lindex $entry 1]
}
lassign [lindex $slews 0] worst worst_pin
record clock_transition pins=[llength $slews] worst=[format %.1f $worst] worst_pin=$worst_pin \
  limit=$limit over_limit=$over
record done seconds=[expr {[clock seconds] - $start}]
