# Scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port through clock gates and buffers
proc slice_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Return the net on an output pin, making one if the pin is open
proc slice_output_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Take a net's tie cells off it
proc slice_untie { net } {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { [$term isOutputSignal] && [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

proc slice_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Return the net behind a port's buffer, or the port's own net
proc slice_inner_net { name } {
  set net [slice_port_net $name]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$term isInputSignal] && [$net getITermCount] == 1 } {
      return [slice_output_net [$inst findITerm Y] ${name}_inner]
    }
    if { [$term isOutputSignal] } {
      set input [[$inst findITerm A] getNet]
      if { $input ne "NULL" } {
        return $input
      }
    }
  }
  return $net
}

# Sort the scan flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set port [slice_clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk { lappend core_flops [list $x $y $inst] }
    cfg_clk { lappend cfg_flops [list $x $y $inst] }
    default { error "scan flop [$inst getName] has no clock port ($port)" }
  }
}
set core_flops [lsort -integer -index 0 $core_flops]
set cfg_flops [lsort -integer -index 0 $cfg_flops]
puts "scan: [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk flops"

# Link flops in order from a net, and return the net after the last one
proc slice_link { flops head chain } {
  set previous $head
  set index 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [slice_output_net [$inst findITerm QN] scan_${chain}_$index]
    incr index
  }
  return $previous
}

set core_clock [slice_inner_net core_clk]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set count [llength $core_flops]

# Stitch chains 0 to 15 through the flops of a sixteenth of the band each,
# a lockup latch on the top's clock, then one chain of their bank
for { set chain 0 } { $chain < 16 } { incr chain } {
  set bank [$block findInst u_bank_[expr { $chain / 2 }]]
  set bank_in [$bank findITerm "scan_in\[[expr { $chain % 2 }]\]"]
  set bank_out [$bank findITerm "scan_out\[[expr { $chain % 2 }]\]"]
  set first [expr { $chain * $count / 16 }]
  set last [expr { ($chain + 1) * $count / 16 - 1 }]
  set flops [lrange $core_flops $first $last]

  # End the flops next to the bank's pin
  lassign [$bank_in getAvgXY] found pin_x pin_y
  if { $pin_x < [lindex $flops end 0] } {
    set flops [lreverse $flops]
  }

  set head [slice_inner_net "scan_in\[$chain\]"]
  set tail [slice_link $flops $head $chain]

  # Latch the top's last bit for half a cycle ahead of the bank's tree
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  [$lockup findITerm D] connect $tail
  [$lockup findITerm CLK] connect $core_clock
  set bank_net [odb::dbNet_create $block scan_bank_$chain]
  [$lockup findITerm Q] connect $bank_net
  set tie [$bank_in getNet]
  $bank_in disconnect
  if { $tie ne "NULL" && [$tie getITermCount] == 1 } {
    slice_untie $tie
  }
  $bank_in connect $bank_net
  $lockup setLocation $pin_x [expr { [[$bank getBBox] yMax] + 2 * $dbu }]
  $lockup setPlacementStatus PLACED

  # Drive the scan output from the bank
  set out_net [slice_inner_net "scan_out\[$chain\]"]
  slice_untie $out_net
  if { [$bank_out getNet] ne "NULL" } {
    $bank_out disconnect
  }
  $bank_out connect $out_net
  puts "scan: chain $chain, [llength $flops] flops, then u_bank_[expr { $chain / 2 }] scan_in\[[expr { $chain % 2 }]\]"
}

# Stitch chain 16 through the register port's flops
set head [slice_inner_net "scan_in\[16\]"]
set out_net [slice_inner_net "scan_out\[16\]"]
set tail [slice_link [lrange $cfg_flops 0 end-1] $head 16]
set last [lindex $cfg_flops end 2]
[$last findITerm SI] connect $tail
slice_untie $out_net
set last_out [$last findITerm QN]
if { [$last_out getNet] eq "NULL" } {
  $last_out connect $out_net
} else {
  # Keep the flop's own load and buffer the port off its output
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_16_buffer]
  [$buffer findITerm A] connect [$last_out getNet]
  [$buffer findITerm Y] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "scan: chain 16, [llength $cfg_flops] flops"
