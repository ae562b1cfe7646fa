# Hand-off timing, constraints and IR drop of a routed level

proc record {text} {
  puts "handoff_reports: $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "handoff_reports: the setting $name is missing"
  }
  return [string trim $::env($name)]
}

set cell $::env(DESIGN_NAME)
set corner [setting HANDOFF_CORNER]
set mode [setting HANDOFF_MODE]
set odb [setting HANDOFF_ODB]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set views [setting HANDOFF_VIEWS]
set stepping [setting REPAIR_STEPPING]
foreach file [list $odb $spef $sdc] {
  if {![file readable $file]} {
    error "handoff_reports: cannot read $file"
  }
}
record "$cell $mode mode, $corner corner, $stepping figures, from $odb"
set start [clock seconds]

# Read the corner's cells and the macros, the SRAM with its typical view only
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) [setting HANDOFF_TYPICAL_MACROS]] }
  default { error "handoff_reports: no corner $corner" }
}
read_db $odb
foreach lib $libs {
  read_liberty $lib
}

# Check that every logic cell has a timing view, an ECO's swaps included
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    error "handoff_reports: $name has no Liberty at the $corner corner"
  }
}

# Read the parasitics ahead of the constraints, whose port budgets count
# from the routed clock's mean arrival
read_spef $spef

# Check that every driver with a load is annotated
# The clock tree's dummy loads float, so their drivers have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set floating 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    if {$count > 0} {
      error "handoff_reports: $count drivers are only partly annotated by $spef"
    }
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [[[sta::get_port_pin [get_ports $name]] term] net]
    } else {
      set net [$pin net]
    }
    if {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]] > 0} {
      error "handoff_reports: the net of $name has loads and no parasitics in $spef"
    }
    incr floating
  } else {
    error "handoff_reports: unparsed line of the annotation report: $line"
  }
}
if {$section ne "partial"} {
  error "handoff_reports: the annotation report is incomplete"
}
record "parasitics annotated, $floating floating drivers without"

set ::clock_tree_built 1
read_sdc $sdc
if {$::stepping ne $stepping} {
  error "handoff_reports: the constraints took the $::stepping figures, not $stepping"
}
set_propagated_clock [all_clocks]
record "read in [expr {[clock seconds] - $start}] s"

# Write the mode's constraints once, from the slow session
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/${cell}_$mode.sdc
  record "wrote $views/${cell}_$mode.sdc"
}

# Write setup and hold, each headed by its summary
set header "$cell, revision [setting HANDOFF_REVISION], run [setting HANDOFF_RUN]\n$mode mode, $corner corner, $stepping figures\ndatabase $odb\nparasitics $spef\nconstraints $sdc"
foreach {check delay} {setup max hold min} {
  set report $views/${cell}_${mode}_${corner}_$check.rpt
  set file [open $report w]
  puts $file $header
  close $file
  foreach command [list \
      [list report_worst_slack -$delay -digits 1] \
      [list report_tns -$delay -digits 1] \
      [list report_check_types -violators -${delay}_delay -format end -digits 1] \
      [list report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]] {
    tee -file $report -append -quiet $command
  }
  record "$check [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] ps, wrote $report"
}

# IR drop at the typical corner in function mode
# The cells switch at the workload's activity from sign-off's power run.
# The drop analysis adds the power given to an instance to the power that
# its Liberty gives it, so each SRAM draws its view's own power plus the
# 3 mW of the IR budget, as in sign-off, and each bank at the top, whose
# view carries no power, the power of the bank's own hand-off session.
proc workload_activity {} {
  set activity [setting HANDOFF_ACTIVITY]
  if {![file readable $activity]} {
    error "handoff_reports: cannot read $activity, run the level's sign-off first"
  }
  namespace eval ::so {}
  source $activity
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
      incr annotated
    }
  }
  if {$pins == 0 || $annotated < 0.95 * $pins} {
    error "handoff_reports: $activity gives the activity of $annotated of $pins pins"
  }
  return [list $activity $annotated $pins]
}

proc macro_powers {} {
  set powers {}
  foreach inst [[ord::get_db_block] getInsts] {
    switch -- [[$inst getMaster] getName] {
      fakeram_256x128 { set milliwatts [setting HANDOFF_SRAM_MW] }
      dir_bank { set milliwatts [setting HANDOFF_BANK_MW] }
      default { continue }
    }
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    lappend powers [$inst getName] [expr {$own * 1000.0}] $milliwatts
  }
  return $powers
}

proc ir_drop {header views cell} {
  source $::env(ROOT)/flow/common/ir_rc.tcl
  lassign [workload_activity] activity annotated pins
  set cells 0.0
  foreach inst [sta::network_leaf_instances] {
    set cells [expr {$cells + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  set macros [macro_powers]

  set report $views/${cell}_ir.rpt
  set file [open $report w]
  puts $file $header
  puts $file "IR drop at the workload's activity ($activity, $annotated of $pins pins)"
  puts $file "metal resistance from the extraction rules, via resistance from the platform"
  puts $file "Liberty power of every instance [format %.3f [expr {$cells * 1000.0}]] mW, macros with power added:"
  set added 0.0
  foreach {name own milliwatts} $macros {
    puts $file "  $name [format %.3f $own] mW and $milliwatts mW"
    set added [expr {$added + $milliwatts}]
  }
  set total [expr {$cells * 1000.0 + $added}]
  puts $file "power behind the drop [format %.3f $total] mW (the analysis's own total power counts each macro at its added power alone)"
  close $file
  foreach {net voltage} [list VDD $::env(TC_VOLTAGE) VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    tee -file $report -append -quiet [list analyze_power_grid -net $net]
  }

  # Check both nets' results, and keep the power for the level above
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp -all {Percentage drop\s*:} $text] != 2} {
    error "handoff_reports: $report lacks the drop of VDD or VSS"
  }
  set file [open $views/${cell}_power.txt w]
  puts $file "[format %.3f $total] mW, the power behind $cell's IR drop (${cell}_ir.rpt)"
  close $file
  record "power behind the drop [format %.3f $total] mW"
  foreach line [regexp -all -inline -line {^(?:Net|Percentage drop)\s*:.*$} $text] {
    record [regsub -all {\s+} $line " "]
  }
  record "wrote $report"
}

if {$corner eq "typical" && $mode eq "func"} {
  ir_drop $header $views $cell
}
record "done in [expr {[clock seconds] - $start}] s"
