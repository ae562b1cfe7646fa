# dir_bank after the clock tree

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

# Time the built tree with the sign-off constraints at the B0 figures. The
# stage starts from ORFS's copy of the placement constraints, which still
# holds the SRAMs' ideal latency of -50 ps; left in, it would time the SRAMs
# against the ideal clock, some 300 ps ahead of the tree, and repair would
# buffer their read paths for hold and their inputs for setup (run B8).
proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
}
proc read_constraints {} {
  set ::clock_tree_built 1
  unset_clock_latency [sram_clock_pins]
  source $::env(BANK_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
read_constraints

# Split the tree's slow nets, ahead of the SRAMs' hook-up, which picks tree
# nets by their arrival
source [file join $flow_dir .. common clock_split.tcl]
set added [split_clock_nets clknet_* $::env(CLOCK_SPLIT_SLEW) $::env(CLOCK_SPLIT_BUFFER) clkbuf_split 3]
puts "post_cts.tcl: $added buffers split the tree's slow nets"
global_connect

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Find the mean clock arrival at the registers, SRAMs left out
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
      lappend pins $pin
    }
  }
  return $pins
}
set total 0.0
set registers 0
foreach pin [flop_clock_pins] {
  set total [expr {$total + [arrival $pin]}]
  incr registers
}
set register_mean [expr {$total / $registers}]

# Hang each SRAM pair on the register tree
# One buffer at the mouth of each pin channel drives the pair's clock pins,
# which face each other there. It is fed from the tree net whose arrival,
# plus the buffer, is closest to 50 ps ahead of the registers, and a net
# 1 ps later is worth 0.5 um nearer.
set lead 50.0
set buffer_master ""
set count [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    dict incr count [[$inst getMaster] getName]
  }
}
set most 0
dict for {name number} $count {
  if {$number > $most} {
    set buffer_master $name
    set most $number
  }
}
if {$buffer_master eq ""} {
  error "post_cts.tcl: the tree has no clkbuf_ buffers"
}
set buffer_delays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master && [string match clkbuf_* [$inst getName]]} {
    lappend buffer_delays [expr {[arrival [get_pins [$inst getName]/Y]] - [arrival [get_pins [$inst getName]/A]]}]
    if {[llength $buffer_delays] >= 20} break
  }
}
set buffer_delay [expr {[tcl::mathop::+ {*}$buffer_delays] / [llength $buffer_delays]}]
set target [expr {$register_mean - $lead - $buffer_delay}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
# Tell whether a tree buffer is on the ungated trunk. The SRAMs are
# clocked at every lookup, so they must never hang behind a clock gate.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [ungated $inst]} {
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend tree_nets [list [$output getNet] [arrival [get_pins [$inst getName]/Y]] {*}[$inst getLocation]]
    }
  }
}
if {[llength $tree_nets] == 0} {
  error "post_cts.tcl: no ungated tree net to hang the SRAMs on"
}

# Pick the trunk net nearest the target time, 1 ps against 0.5 um
proc pick {tree_nets target pin_x pin_y} {
  set best ""
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net time x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($time - $target) + 2.0 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}
set odb_master [[ord::get_db] findMaster $buffer_master]
set sources [dict create]
foreach {west east} $srams channel {sharer_01 tag sharer_23} {
  set west [lindex $west 1]
  set east [lindex $east 1]
  set pin_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  set pin_y [lindex [[$west findITerm clk] getAvgXY] 2]

  set best [pick $tree_nets $target $pin_x $pin_y]
  set source_net [lindex $best 0]
  dict set sources $channel [list $pin_x $pin_y]

  set buffer [odb::dbInst_create $block $odb_master clkbuf_sram_$channel]
  $buffer setLocation [expr {$pin_x - [$odb_master getWidth] / 2}] [expr {$pin_y - [$odb_master getHeight]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$channel]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  [$west findITerm clk] connect $net
  [$east findITerm clk] connect $net
  puts "post_cts.tcl: $channel SRAMs on [$net getName], fed from [$source_net getName] ([format %.1f [lindex $best 1]] ps)"
}
global_connect

# Move each channel's buffer to another trunk net once, now that its own
# delay into the two SRAM clock pins is known
read_constraints
foreach channel {sharer_01 tag sharer_23} {
  lassign [dict get $sources $channel] pin_x pin_y
  set buffer [$block findInst clkbuf_sram_$channel]
  set input [$buffer findITerm A]
  set start [arrival [get_pins clkbuf_sram_$channel/A]]
  set sram_pin [lindex [get_pins -of_objects [get_nets clknet_sram_$channel] -filter "direction == input"] 0]
  set delay [expr {[arrival $sram_pin] - $start}]
  set best [pick $tree_nets [expr {$register_mean - $lead - $delay}] $pin_x $pin_y]
  $input disconnect
  $input connect [lindex $best 0]
  puts [format "post_cts.tcl: %s buffer takes %.1f ps to its SRAMs, now fed from %s (%.1f ps)" \
    $channel $delay [[lindex $best 0] getName] [lindex $best 1]]
}

# Delay a channel's SRAMs by further buffers ahead of its own while they
# lead the registers by more than 10 ps over the target. The ungated trunk
# has few nets, all of them early.
proc sram_lead {channel mean} {
  set pin [lindex [get_pins -of_objects [get_nets clknet_sram_$channel] -filter "direction == input"] 0]
  return [expr {$mean - [arrival $pin]}]
}
foreach channel {sharer_01 tag sharer_23} {
  for {set stage 0} {$stage < 4} {incr stage} {
    read_constraints
    set ahead [sram_lead $channel $register_mean]
    if {$ahead <= $lead + 10.0} {
      break
    }
    set buffer [$block findInst clkbuf_sram_$channel]
    set input [$buffer findITerm A]
    set source_net [$input getNet]
    set delay [odb::dbInst_create $block $odb_master clkbuf_sram_${channel}_delay_$stage]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_${channel}_delay_$stage]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $source_net
    [$delay findITerm Y] connect $net
    $input connect $net
    puts [format "post_cts.tcl: %s SRAMs %.1f ps ahead, one more buffer in front" $channel $ahead]
  }
}
global_connect

# Report the insertion delays
read_constraints
proc spread {pins} {
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin]
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
lassign [spread [flop_clock_pins]] low mean high
puts [format "post_cts.tcl: register insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $low $high $mean [expr {$high - $low}]]
lassign [spread [sram_clock_pins]] low sram_mean high
puts [format "post_cts.tcl: SRAM insertion %.1f to %.1f ps, %.1f ps ahead of the register mean" $low $high [expr {$mean - $sram_mean}]]
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold with the scan shift paths in view
source [file join $flow_dir .. common cts_scan_enable.tcl]
source [file join $flow_dir .. common port_nets.tcl]
if {[restore_port_buffers BUFx4f_ASAP7_75t_L cts_port_buffer] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
protect_port_nets
repair_timing_helper

# Legalize the new cells
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "post_cts.tcl: $violations placement violations after repair"
}
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
