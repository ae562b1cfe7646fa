# dir_slice clock tree setup

# Estimate the tree's wires on M5, where they are routed
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc microns {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Place a clock buffer centred on a point and drive a new net from it
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "pre_cts.tcl: cannot create clock buffer $name"
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Run buffers along the band from one point to another, one every spacing
# at most and the last one on the end point
proc add_run {prefix master from_x to_x y input_net} {
  set length [expr {abs($to_x - $from_x)}]
  set count [expr {max(1, int(ceil($length / double($::clock_spacing))))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
    set net [add_buffer ${prefix}_$index $master $x $y $net]
  }
  return $net
}

# Branch a binary tree along the band down to a list of leaves, each a pair
# of an x position and what the leaf drives. Each level halves the group,
# so that every branch of a level has the same length, and a buffer on the
# branch point drives each side.
proc add_branch {prefix master leaves from_x y input_net leaf_command} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] to_x load
    set net [add_run ${prefix}_leaf $master $from_x $to_x $y $input_net]
    {*}$leaf_command $net $load
    return
  }
  set half [expr {[llength $leaves] / 2}]
  foreach side {west east} part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] {
    set xs {}
    foreach leaf $part {
      lappend xs [lindex $leaf 0]
    }
    set to_x [expr {int([mean $xs])}]
    set net [add_buffer ${prefix}_${side}_0 $master $from_x $y $input_net]
    set net [add_run ${prefix}_$side $master $from_x $to_x $y $net]
    add_branch ${prefix}_$side $master $part $to_x $y $net $leaf_command
  }
}

# Take the banks off core_clk
set banks {}
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dir_bank"} continue
  set pin [$inst findITerm core_clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    lappend banks [list [lindex [$pin getAvgXY] 1] $pin]
  }
  set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
}
if {[llength $banks] != 8} {
  error "pre_cts.tcl: took [llength $banks] bank clock pins off core_clk, not 8"
}
set banks [lsort -integer -index 0 $banks]

# Clone the gates whose registers spread along the band
source [file join [file dirname [info script]] gate_clones.tcl]

# Move each clock gate onto its registers, so that the gated net is short
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {int([mean $xs]) - [$master getWidth] / 2}] \
    [expr {int([mean $ys]) - [$master getHeight] / 2}]
  incr gates
}
puts "pre_cts.tcl: $gates clock gates moved onto their registers"
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# Buffer the enables and test enables that the clones share, which now
# reach gates spread along the hub (S14: 1.3 ns of transition at a clone's
# enable, and 11 drivers over their capacitance limit)
estimate_parasitics -placement
foreach name [dict keys $::gate_clone_inputs] {
  rsz::repair_net_cmd [get_nets [string map {[ \\[ ] \\]} $name]] 0 0 0
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
puts "pre_cts.tcl: [dict size $::gate_clone_inputs] enable nets of the cloned gates repaired"

# Sort the top's core_clk sinks into the clock gates and the rest, each in
# segments of the band
set port_net [[$block findBTerm core_clk] getNet]
set segment_count $::env(CLOCK_SEGMENTS)
set segment_width [expr {[$core dx] / $segment_count}]
set groups [dict create gate [lrepeat $segment_count {}] plain [lrepeat $segment_count {}]]
set sinks 0
foreach term [$port_net getITerms] {
  if {![$term isInputSignal]} continue
  set group [expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? "gate" : "plain"}]
  set x [lindex [$term getAvgXY] 1]
  set index [expr {min($segment_count - 1, max(0, ($x - [$core xMin]) / $segment_width))}]
  set segments [dict get $groups $group]
  lset segments $index [concat [lindex $segments $index] [list $term]]
  dict set groups $group $segments
  $term disconnect
  incr sinks
}

# Note the registers behind the clock gates, by their names without
# escapes as timing reports them
set ::clock_gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      dict set ::clock_gated [string map {\\ ""} [[$term getInst] getName]] 1
    }
  }
}

# Run the trunk along the band from the west pin to the middle
set ::clock_spacing [expr {int($::env(CLOCK_TRUNK_SPACING) * [$block getDbUnitsPerMicron])}]
set trunk_y [expr {[$core yMax] - 3 * [$trunk_master getHeight]}]
set middle [expr {([lindex $banks 3 0] + [lindex $banks 4 0]) / 2}]
set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set first [expr {[$port_box xMax] + [$trunk_master getWidth]}]
set net [add_buffer clock_trunk_0 $trunk_master $first $trunk_y $port_net]
set trunk_end [add_run clock_trunk $trunk_master $first $middle $trunk_y $net]
puts "pre_cts.tcl: trunk from [microns $first] um to [microns $middle] um"

# Start a tree behind a delay chain of its own, which post_cts.tcl sizes
# so that the groups' registers are clocked together
proc add_chain {group master x y input_net} {
  set block [ord::get_db_block]
  set net [add_buffer clock_${group}_delay_1 $master $x $y $input_net]
  set root [odb::dbInst_create $block $master clock_${group}_root]
  $root setLocation [expr {$x - [$master getWidth] / 2}] $y
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block clknet_clock_${group}_root]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  dict set ::clock_chains $group 1
  return $root_net
}
set ::clock_chains [dict create]

# Branch the banks' tree from the middle
proc connect_bank {net pin} {
  $pin connect $net
}
set bank_y [expr {$bank_top + 3 * [$trunk_master getHeight]}]
set root_net [add_chain bank $delay_master $middle $trunk_y $trunk_end]
add_branch clock_bank $trunk_master $banks $middle $bank_y $root_net connect_bank

# Branch the registers' tree from the middle. Each leaf drives one
# segment's registers and its clock gates, each behind a delay chain of the
# segment's own that starts at the centre of its sinks, so that gated and
# ungated registers share their clock down to the segment. The tree
# builder then makes the local trees.
set ::clock_nets {}
set ::clock_segment_chains [dict create plain {} gate {}]
proc connect_segment {net sinks} {
  lassign $sinks index plain gates
  foreach group {plain gate} terms [list $plain $gates] {
    if {[llength $terms] == 0} continue
    set xs {}
    set ys {}
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set group_net [add_chain ${group}_$index $::delay_master [expr {int([mean $xs])}] [expr {int([mean $ys])}] $net]
    foreach term $terms {
      $term connect $group_net
    }
    lappend ::clock_nets [$group_net getName]
    dict lappend ::clock_segment_chains $group ${group}_$index
  }
}
set ::delay_master $delay_master
set leaves {}
for {set index 0} {$index < $segment_count} {incr index} {
  set plain [lindex [dict get $groups plain] $index]
  set gates [lindex [dict get $groups gate] $index]
  if {[llength $plain] + [llength $gates] > 0} {
    lappend leaves [list [expr {[$core xMin] + ($index * 2 + 1) * $segment_width / 2}] [list $index $plain $gates]]
  }
}
set register_y [expr {int(($bank_top + [$core yMax]) / 2)}]
set root_net [add_chain register $delay_master $middle $trunk_y $trunk_end]
add_branch clock_register $trunk_master $leaves $middle $register_y $root_net connect_segment
puts "pre_cts.tcl: $sinks top sinks of core_clk in [llength $leaves] segments, [llength [dict get $::clock_segment_chains gate]] with clock gates"

# List the nets that the tree builder buffers: the segments, the gated
# nets and cfg_clk's
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend ::clock_nets [$net getName]
    }
  }
}
lappend ::clock_nets [[[$block findBTerm cfg_clk] getNet] getName]
