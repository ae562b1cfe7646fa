# Flat timing of the slice

# Print one line of the session's record
proc record {key args} {
  puts [string trimright "own_flat: $key [join $args { }]"]
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "own_flat: the setting $name is missing"
  }
  return [string trim $::env($name)]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Read the settings
set corner [setting OWN_CORNER]
set mode [setting OWN_MODE]
set libraries [setting OWN_LIBS]
set top_netlist [setting OWN_TOP_NETLIST]
set bank_netlist [setting OWN_BANK_NETLIST]
set top_spef [setting OWN_TOP_SPEF]
set bank_spef [setting OWN_BANK_SPEF]
set sdc [setting OWN_SDC]
set clock_name core_clk
foreach file [concat $libraries [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc]] {
  if {![file readable $file]} {
    error "own_flat: no file $file"
  }
}
record session corner=$corner mode=$mode sdc=$sdc stepping=[setting REPAIR_STEPPING]
record inputs top_netlist=$top_netlist bank_netlist=$bank_netlist top_spef=$top_spef bank_spef=$bank_spef
set start [clock seconds]

# Read one corner's libraries
foreach file $libraries {
  read_liberty $file
}

# Link the top over the bank's netlist
read_verilog $bank_netlist
read_verilog $top_netlist
link_design dir_slice
set banks {}
foreach cell [get_cells u_bank_*] {
  if {[get_property $cell ref_name] ne "dir_bank" || ![get_property $cell is_hierarchical]} {
    error "own_flat: [get_full_name $cell] is no hierarchical dir_bank"
  }
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
if {$banks ne {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7}} {
  error "own_flat: the top holds the banks {$banks}, not u_bank_0 to u_bank_7"
}
record design banks=[llength $banks] instances=[llength [get_cells -hierarchical *]] link_s=[expr {[clock seconds] - $start}]

# Read the top's parasitics, then the bank's under each instance
sta::redirect_string_begin
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
set text [sta::redirect_string_end]
set mismatches [llength [regexp -all -inline -line {^Warning.*not found.*$} $text]]
set spef_warnings [llength [regexp -all -inline -line {^Warning.*$} $text]]
puts [join [lrange [split $text "\n"] 0 9] "\n"]

# List the drivers without parasitics. Input ports and pins that drive
# nothing have no wire to annotate and are counted apart.
proc loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set counts [dict create]
set listed [dict create]
set heading ""
foreach line [split $text "\n"] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count heading]} {
    dict set counts $heading $count
    dict set listed $heading {}
  } elseif {$heading ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $heading $name
  } elseif {[string trim $line] ne ""} {
    error "own_flat: unparsed line of report_parasitic_annotation: $line"
  }
}
foreach heading {unannotated {partially unannotated}} {
  if {![dict exists $counts $heading]} {
    error "own_flat: report_parasitic_annotation gave no count of $heading drivers"
  }
  if {[dict get $counts $heading] != [llength [dict get $listed $heading]]} {
    error "own_flat: report_parasitic_annotation counts [dict get $counts $heading] $heading drivers and lists [llength [dict get $listed $heading]]"
  }
}
set unannotated {}
set floating 0
foreach name [dict get $listed unannotated] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "own_flat: no pin $name of report_parasitic_annotation"
  }
  if {[loads $pin] == 0} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
set partial [dict get $counts {partially unannotated}]
if {$unannotated ne {}} {
  record unannotated_drivers pins=[join [lrange $unannotated 0 9] ,]
}
record parasitics unannotated=[llength $unannotated] floating=$floating partial=$partial not_found=$mismatches warnings=$spef_warnings

# Read the mode's constraints on the built tree. The SDC's port budgets
# refer to the mean arrival at the top's own registers, as in the top's
# sign-off where the banks are macros, so the bank's registers are kept out
# of that search while the SDC is read.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::own_flat_all_registers
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::own_flat_all_registers {*}$args] {
    if {![string match u_bank_* [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}
set status [catch {read_sdc $sdc} message]
rename ::sta::all_registers {}
rename ::sta::own_flat_all_registers ::sta::all_registers
if {$status} {
  error "own_flat: read_sdc $sdc stopped: $message"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, as shift mode holds scan_en, and leaves the registers behind it
# untimed. Hold each such enable at 0 instead, which keeps the gate's clock
# running, so that those registers are timed as sign-off times them.
set opened 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || ![get_property $cell is_clock_gate]} continue
  set pin [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
    incr opened
  }
}
record constraints clock_gates_opened=$opened sdc_s=[expr {[clock seconds] - $start}]

# Time setup and hold
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  record $check wns=[format %.1f $wns] tns=[format %.1f $tns] violators=$violators
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [sta::redirect_string_end]
puts [join [lrange [split $text "\n"] 0 20] "\n"]
set unconstrained 0
set unclocked 0
set endpoints {}
set heading ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> unconstrained]} {
    set heading endpoints
  } elseif {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> unclocked]} {
    set heading clocks
  } elseif {$heading eq "endpoints" && [regexp {^  (\S+)$} $line -> name]} {
    lappend endpoints $name
  } elseif {$heading eq "" || [regexp {^(Warning|Error)} $line]} {
    if {[string trim $line] ne ""} {
      error "own_flat: unparsed line of check_setup: $line"
    }
  }
}
if {[llength $endpoints] != $unconstrained} {
  error "own_flat: check_setup counts $unconstrained unconstrained endpoints and lists [llength $endpoints]"
}

# Count apart the endpoints that case analysis or a tie cell holds constant,
# and name those that only a set_max_delay times. check_setup lists the
# latter as unconstrained because their start has no clock (the slice_id
# strap, and the scan inputs in function mode), although the bound is
# checked at them.
set constant 0
set bounded 0
set open {}
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "own_flat: no pin $name of check_setup"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
    continue
  }
  set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$end ne "" && [$end is_path_delay] && ![$end is_unconstrained]} {
    record bounded_endpoint pin=$name start=[get_full_name [get_property $end startpoint]] slack=[ps [$end slack]]
    incr bounded
  } else {
    lappend open $name
  }
}
if {$open ne {}} {
  record unconstrained_endpoints pins=[join [lrange $open 0 9] ,]
}
record endpoints unconstrained=[llength $open] constant=$constant bounded=$bounded unclocked=$unclocked timed=[sta::endpoint_count]

# Measure the clock's latency at a register's active edge, late side
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  error "own_flat: no clock $clock_name"
}
proc latency {pin} {
  global clock_name clock
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock_name (\\^|v) \\(clock prop\\)" [$path tag] -> edge]} continue
    set time [expr {[$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# List the SRAMs' clock pins, which are judged apart from the flip-flops
set sram_pins [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set name [get_full_name $cell]
  if {![regexp {^(u_bank_[0-9]+)/} $name -> bank]} {
    error "own_flat: the SRAM $name lies in no bank"
  }
  dict set sram_pins $name/clk $bank
}

# Find the spread of latencies over the flip-flops of both levels. The
# scan lock-up latches are left out with the SRAMs.
set latencies {}
set missing {}
set sums [dict create]
set counts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
  set name [get_full_name $pin]
  if {[dict exists $sram_pins $name]} continue
  set time [latency $pin]
  if {$time eq ""} {
    lappend missing $name
    continue
  }
  lappend latencies [list $time $name]
  if {[regexp {^(u_bank_[0-9]+)/} $name -> bank]} {
    if {![dict exists $sums $bank]} {
      dict set sums $bank 0.0
    }
    dict set sums $bank [expr {[dict get $sums $bank] + $time}]
    dict incr counts $bank
  }
}
if {$latencies eq {}} {
  error "own_flat: no flip-flop has a latency on $clock_name"
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set bank_count 0
foreach bank $banks {
  if {![dict exists $counts $bank]} {
    error "own_flat: no flip-flop of $bank has a latency on $clock_name"
  }
  incr bank_count [dict get $counts $bank]
}
record skew clock=$clock_name flip_flops=[llength $latencies] top=[expr {[llength $latencies] - $bank_count}] \
  banks=$bank_count unclocked=[llength $missing] min=[ps $earliest] max=[ps $latest] \
  spread=[ps [expr {$latest - $earliest}]] earliest=$earliest_pin latest=$latest_pin
if {$missing ne {}} {
  record unclocked_registers pins=[join [lrange $missing 0 9] ,]
}

# Report each bank's mean and each SRAM's latency against it
foreach bank $banks {
  set count [dict get $counts $bank]
  record bank_clock bank=$bank flip_flops=$count mean=[ps [expr {[dict get $sums $bank] / $count}]]
}
dict for {name bank} $sram_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "own_flat: no SRAM clock pin $name"
  }
  set time [latency $pin]
  record sram_clock sram=[string range $name 0 end-4] bank=$bank latency=[expr {$time eq "" ? "none" : [ps $time]}]
}

# Read the transition at every pin of the clock trees
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {$slews eq {}} {
  error "own_flat: no clock tree pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set limit [setting OWN_CLOCK_TRANSITION]
set target [setting OWN_CLOCK_TRANSITION_B0]
set over_limit 0
set over_target 0
foreach entry $slews {
  set slew [lindex $entry 0]
  if {$slew > $limit} {
    incr over_limit
  }
  if {$slew > $target} {
    incr over_target
  }
}
foreach entry [lrange $slews 0 4] {
  record clock_pin slew=[format %.1f [lindex $entry 0]] pin=[lindex $entry 1]
}
lassign [lindex $slews 0] worst worst_pin
record clock_transition pins=[llength $slews] worst=[format %.1f $worst] worst_pin=$worst_pin \
  limit=$limit over_limit=$over_limit target=$target over_target=$over_target
record done seconds=[expr {[clock seconds] - $start}]
