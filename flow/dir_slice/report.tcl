# Placement report of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
source [file join [file dirname [info script]] bank_latency.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
set report_file $::env(REPORT_DIR)/place_timing.rpt
set report [open $report_file w]

# Return a path's cells between its start and its end
proc slice_path_cells { path } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set name [get_property [get_cells -of_objects $pin] ref_name]
    if { [lindex $cells end] ne $name || [llength $cells] == 0 } {
      lappend cells $name
    }
  }
  return [lrange $cells 1 end-1]
}

proc slice_write_paths { report title paths } {
  puts $report "\n$title (slack ps, start, end, cells between)"
  foreach path $paths {
    puts $report [format "%8.1f  %s  %s\n          %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [join [slice_path_cells $path] " "]]
  }
}

# Count the top's own cells, without the banks, taps and fill
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" } {
    incr cells
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
}
set area [expr { $area / double($dbu * $dbu) }]
puts $report [format "cells: %d of the top's own, %.1f um2, without the banks, taps and fill" $cells $area]

# Measure the fill of the band's middle third
set die [$block getDieArea]
set bank [[ord::get_db] findMaster dir_bank]
set west [expr { [$die xMin] + [$die dx] / 3 }]
set east [expr { [$die xMin] + 2 * [$die dx] / 3 }]
set south [$bank getHeight]
set hub_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if { [$master getType] eq "CORE" && $x >= $west && $x < $east && $y >= $south } {
    set hub_area [expr { $hub_area + [$master getWidth] * [$master getHeight] }]
  }
}
set third [expr { double($east - $west) * ([$die yMax] - $south) }]
puts $report [format "band: middle third %.1f%% filled by cells" [expr { 100.0 * $hub_area / $third }]]

# Report slow-corner setup, which the timer gives in seconds
set wns [expr { [sta::worst_slack_scene $scene max] * 1e12 }]
set tns [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }]
puts $report [format "slow corner setup: WNS %.1f ps, TNS %.1f ps" $wns $tns]

slice_write_paths $report "ten worst paths" \
  [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

# Report the buses between the hub and the banks
set bank_inputs {}
set bank_outputs {}
foreach pin [get_pins u_bank_*/*] {
  if { [get_property $pin is_clock] } {
    continue
  }
  if { [get_property $pin direction] eq "input" } {
    lappend bank_inputs $pin
  } else {
    lappend bank_outputs $pin
  }
}
slice_write_paths $report "hub to bank, five worst" \
  [find_timing_paths -path_delay max -scenes slow -to $bank_inputs -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
slice_write_paths $report "bank to hub, five worst" \
  [find_timing_paths -path_delay max -scenes slow -from $bank_outputs -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
close $report

# Return the scan sinks of a net, looking through repair buffers
proc slice_scan_sinks { net } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      lappend sinks [list flop $inst]
    } elseif { [string match DLL* $master] && $pin eq "D" } {
      lappend sinks [list lockup $inst]
    } elseif { $master eq "dir_bank" && [string match scan_in* $pin] } {
      lappend sinks [list bank $iterm]
    } elseif { [string match BUF* $master] || [string match HB* $master] } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } {
        lappend sinks {*}[slice_scan_sinks $out]
      }
    }
  }
  return $sinks
}

# Follow each chain from its input to its output
proc slice_trace_chain { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set banks {}
  for { set step 0 } { $step < 100000 } { incr step } {
    set sinks [slice_scan_sinks $net]
    if { [llength $sinks] != 1 } {
      error "scan chain $chain breaks after $flops flops: [llength $sinks] scan sinks"
    }
    lassign [lindex $sinks 0] kind object
    switch -- $kind {
      port {
        if { $object ne "scan_out\[$chain\]" } {
          error "scan chain $chain ends on $object"
        }
        return [list $flops $banks]
      }
      flop {
        incr flops
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        set net [[$object findITerm Q] getNet]
      }
      bank {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        lappend banks "[$inst getName]/$pin"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
    if { $net eq "NULL" } {
      error "scan chain $chain breaks after $flops flops on an open pin"
    }
  }
  error "scan chain $chain does not end"
}

set report [open $report_file a]
puts $report "\nscan chains"
for { set chain 0 } { $chain < 17 } { incr chain } {
  lassign [slice_trace_chain $chain] flops banks
  puts $report [format "  chain %2d: %4d flops, then %s" $chain $flops [expr { $banks eq {} ? "none" : $banks }]]
}
close $report

# Write the worst path in full
sta::redirect_file_append_begin $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -to $bank_inputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -from $bank_outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
puts [exec cat $report_file]

# Save a picture of the placed top
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false
save_image -width 1600 $::env(REPORT_DIR)/placed.png
puts "report: wrote $::env(REPORT_DIR)/placed.png"
