# dir_slice after the clock tree

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(SLICE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc group_pins {group} {
  set pins {}
  if {$group eq "bank"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "dir_bank"} {
        lappend pins [get_pins [$inst getName]/core_clk]
      }
    }
    return $pins
  }
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "dir_bank"} continue
    set gated [dict exists $::clock_gated [string map {\\ ""} [get_full_name $cell]]]
    if {$gated == ($group eq "gate")} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the mean register insertion of the banks, of the top's gated
# registers and of the others. A bank's own tree clocks its registers
# BANK_CLOCK_INSERTION behind its pin.
proc group_insertion {} {
  read_constraints
  set means [dict create]
  foreach group {bank gate plain} {
    set times {}
    foreach pin [group_pins $group] {
      lappend times [arrival $pin]
    }
    dict set means $group [mean $times]
  }
  dict set means bank [expr {[dict get $means bank] + $::env(BANK_CLOCK_INSERTION)}]
  return $means
}

# Lengthen or shorten a group's delay chain by one buffer
proc lengthen_chain {group master} {
  set block [ord::get_db_block]
  set length [dict get $::clock_chains $group]
  set root_input [[$block findInst clock_${group}_root] findITerm A]
  set net [$root_input getNet]
  lassign [[$block findInst clock_${group}_delay_$length] getLocation] x y
  incr length
  $root_input disconnect
  $root_input connect [add_buffer clock_${group}_delay_$length $master \
    [expr {$x + [$master getWidth] * 3 / 2}] $y $net]
  dict set ::clock_chains $group $length
}
proc shorten_chain {group} {
  set block [ord::get_db_block]
  set length [dict get $::clock_chains $group]
  set root_input [[$block findInst clock_${group}_root] findITerm A]
  set last [$block findInst clock_${group}_delay_$length]
  set net [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  $root_input disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  $root_input connect $net
  dict set ::clock_chains $group [expr {$length - 1}]
}

# Split the slow nets of the local trees and of the gated branches, ahead
# of the chains, which are sized by arrival
source [file join $flow_dir .. common clock_split.tcl]
read_constraints
set added [split_clock_nets {clknet_* *_clk} $::env(CLOCK_SPLIT_SLEW) $::env(CLOCK_TRUNK_BUFFER) clkbuf_split 3]
puts "post_cts.tcl: $added buffers split the tree's slow nets"

# Size the delay chains. The segments' chains bring the earlier of the
# gated and the other registers to the later, then the bank's chain or the
# registers' brings the earlier of the banks and the top to the later.
proc lengthen_segments {group master} {
  foreach chain [dict get $::clock_segment_chains $group] {
    lengthen_chain $chain $master
  }
}
proc top_insertion {means} {
  return [expr {max([dict get $means plain], [dict get $means gate])}]
}
set means [group_insertion]
lengthen_chain register $delay_master
set stage [expr {[dict get [group_insertion] plain] - [dict get $means plain]}]
if {$stage <= 1.0} {
  error "post_cts.tcl: a delay buffer adds [format %.1f $stage] ps"
}
shorten_chain register
for {set round 0} {$round < 8} {incr round} {
  set means [group_insertion]
  set changed 0
  set gap [expr {[dict get $means plain] - [dict get $means gate]}]
  if {abs($gap) > 0.75 * $stage} {
    set count [expr {max(1, int(round(abs($gap) / $stage)))}]
    for {set index 0} {$index < $count} {incr index} {
      lengthen_segments [expr {$gap > 0 ? "gate" : "plain"}] $delay_master
    }
    set changed 1
  }
  set gap [expr {[top_insertion $means] - [dict get $means bank]}]
  if {abs($gap) > 0.75 * $stage} {
    set count [expr {max(1, int(round(abs($gap) / $stage)))}]
    for {set index 0} {$index < $count} {incr index} {
      lengthen_chain [expr {$gap > 0 ? "bank" : "register"}] $delay_master
    }
    set changed 1
  }
  if {!$changed} break
}
set means [group_insertion]
set lengths {}
foreach group {plain gate} {
  set chains [dict get $::clock_segment_chains $group]
  lappend lengths [expr {[llength $chains] > 0 ? [dict get $::clock_chains [lindex $chains 0]] : 0}]
}
puts [format "post_cts.tcl: chains of %d (bank), %d (registers), %d (each segment's registers) and %d (each segment's gates) buffers" \
  [dict get $::clock_chains bank] [dict get $::clock_chains register] {*}$lengths]
puts [format "post_cts.tcl: registers at %.1f ps (banks), %.1f ps (gated) and %.1f ps (others)" \
  [dict get $means bank] [dict get $means gate] [dict get $means plain]]

# Legalize the new buffers
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_connect

# Report the insertion delays
read_constraints
proc spread {pins} {
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin]
  }
  set times [lsort -real $times]
  return [format "%.1f to %.1f ps, mean %.1f ps" [lindex $times 0] [lindex $times end] [mean $times]]
}
foreach group {gate plain} {
  puts "post_cts.tcl: top $group register insertion [spread [group_pins $group]]"
}
puts "post_cts.tcl: bank clock pins [spread [group_pins bank]]"
set slews {}
foreach pin [group_pins bank] {
  lappend slews [get_property $pin slew_max_rise]
}
puts [format "post_cts.tcl: bank clock pin transition at most %.1f ps" [lindex [lsort -real $slews] end]]
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Put a buffer on each input port that still drives logic: buffer_ports
# skips the inputs under case analysis, and test_mode's port net then
# reached the reset pipeline at the hub over 700 um of unrepaired wire
# (628 ps at u_reset/_21_/A on S18)
source [file join $flow_dir .. common cts_scan_enable.tcl]
source [file join $flow_dir .. common port_nets.tcl]
set_dont_use $::env(DONT_USE_CELLS)
if {[restore_port_buffers BUFx4f_ASAP7_75t_R cts_port_buffer] > 0} {
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  estimate_parasitics -placement
}
protect_port_nets

# Repair slew and capacitance after the tree, whose hold buffers and
# clock-gate clones placement's repair never saw (S18: 564 pins over
# 120 ps at sign-off, none of them repaired after placement). test_mode's
# net is constant in function mode, so this repair passes it over; the
# repair stage on the routed top frees it and mends it. Lifting the case
# analysis here (S21) left global route 36 ps worse in setup and 28 ps in
# hold than S19.
repair_design_helper

# Repair setup and hold with the scan shift paths in view
repair_timing_helper

# Legalize the new cells
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "post_cts.tcl: $violations placement violations after repair"
}
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
