# ECO of a routed level: the B0 stepping, or the repair of the routed A0 top

set eco_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/util.tcl
source [file join $eco_dir transitions.tcl]
source [file join $eco_dir port_hold.tcl]
set port_hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
source [file join $eco_dir .. .. scripts eco_changes.tcl]

proc record {text} {
  puts "eco: $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco: the setting $name is missing"
  }
  return [string trim $::env($name)]
}

# Find the inputs
# The rounds start from ECO_INPUT_ODB, which is the routed A0 database or
# a round's checkpoint, and changes are always counted from ECO_START_ODB.
set start_odb [setting ECO_START_ODB]
set input_odb [setting ECO_INPUT_ODB]
set spef [setting ECO_INPUT_SPEF]
set sdc [setting ECO_SDC]
set changes [setting ECO_CHANGES]
foreach file [list $start_odb $input_odb $spef $sdc $changes] {
  if {![file readable $file]} {
    error "eco: cannot read $file"
  }
}
set budget [setting ECO_BUDGET]
set rounds [setting ECO_ROUNDS]
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}
record "A0 database $start_odb"
record "database $input_odb"
record "parasitics $spef"
record "constraints $sdc"

# Read both corners and the routed A0 database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input_odb
set block [ord::get_db_block]
set a0_list $::env(RESULTS_DIR)/eco_cells_a0.tsv
if {[file normalize $start_odb] eq [file normalize $input_odb]} {
  write_cell_list $block $a0_list
} else {
  exec env ECO_CHANGES_ODB=$start_odb ECO_CHANGES_LIST=$a0_list openroad -exit -no_init -no_splash -threads 1 \
    [file join $eco_dir .. .. scripts eco_changes.tcl] 2>@1
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Keep the extracted parasitics of every net the ECO leaves alone
# Estimating first makes repair estimate the nets it changes from their
# placement, while the SPEF read over the estimate stays on the others.
proc read_parasitics {file} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Read the constraints on the built tree
# The port budgets follow the mean clock arrival, so they are read after
# the parasitics and again after every change of the tree. Ports named in
# ECO_SCAN_OUTPUTS get the shift mode's hold check against the tester
# (output delay -min 0 at the mean register arrival), which the function
# mode leaves out, as the top's hold repair at global route does.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  set scan_outputs [env_var_or_empty ECO_SCAN_OUTPUTS]
  if {[llength $scan_outputs] > 0} {
    source /opt/signoff/sdc.tcl
    set ports [get_ports $scan_outputs]
    if {[llength $ports] != [llength $scan_outputs]} {
      error "eco: ECO_SCAN_OUTPUTS names [llength $scan_outputs] ports, [llength $ports] found"
    }
    unset_path_exceptions -hold -to $ports
    set_output_delay {*}[at_mean_arrival core_clk] -min 0 $ports
  }
  foreach name {data_transition clock_transition hold_uncertainty} {
    if {![info exists ::$name]} {
      error "eco: $::sdc sets no $name"
    }
  }
}

# Time both corners against the targets of the SDC
proc figures {label} {
  set result [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set result $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set result $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    record [format "%s: %s setup WNS %.1f ps, worst hold %.1f ps" $label $corner \
      [dict get $result $corner setup] [dict get $result $corner hold]]
  }
  set over [transitions_over $::data_transition $::clock_transition]
  foreach kind {data clock} {
    dict set result $kind [llength [dict get $over $kind]]
    dict set result ${kind}_worst [dict get $over ${kind}_worst]
    record [format "%s: %d %s pins over %s ps, worst %.1f ps" $label [dict get $result $kind] $kind \
      [set ::${kind}_transition] [dict get $over ${kind}_worst]]
  }
  set missed {}
  foreach corner $::env(CORNERS) {
    if {[dict get $result $corner hold] < 0} {
      lappend missed "$corner hold"
    }
  }
  if {$::repair_setup && [dict get $result slow setup] < 0} {
    lappend missed "slow setup"
  }
  foreach kind [expr {$::repair_clock ? {data clock} : {data}}] {
    if {[dict get $result $kind] > 0} {
      lappend missed "$kind transition"
    }
  }
  dict set result missed $missed
  lappend ::summary [format "%-18s setup %6.1f ps, hold %5.1f ps at slow and %5.1f ps at fast, %d data pins over (worst %.1f ps), %d clock pins over (worst %.1f ps)" \
    $label [dict get $result slow setup] [dict get $result slow hold] [dict get $result fast hold] \
    [dict get $result data] [dict get $result data_worst] [dict get $result clock] [dict get $result clock_worst]]
  return $result
}

# Count the changes against the A0 database, and stop the stage unrouted
# once they are over the budget, unless ECO_BUDGET_STOP is 0
proc check_budget {label} {
  set list $::env(RESULTS_DIR)/eco_cells_$label.tsv
  write_cell_list [ord::get_db_block] $list
  set failed [catch {exec python3 $::changes $::a0_list $list --budget $::budget \
    --report $::env(REPORTS_DIR)/eco_changes_$label.rpt 2>@1} output options]
  puts $output
  if {!$failed} {
    return
  }
  if {[lrange [dict get $options -errorcode] 0 0] eq "CHILDSTATUS" && [lindex [dict get $options -errorcode] 2] == 1} {
    # ECO_BUDGET_STOP = 0 routes a level over its budget for the record;
    # the stage's own count after the final report then fails make
    if {[env_var_or_empty ECO_BUDGET_STOP] eq "0"} {
      record "the change budget of $::budget% is broken after $label; ECO_BUDGET_STOP is 0, so the stage goes on, and its final count will fail"
      return
    }
    error "eco: the change budget of $::budget% is broken after $label, before detailed routing, so the stage stops unrouted"
  }
  error "eco: the change count after $label did not run"
}

# Setup repair can be left out (ECO_SETUP_REPAIR = 0), where the setup
# misses are not the stage's to close; setup is then reported, not repaired.
set repair_setup [expr {[env_var_or_empty ECO_SETUP_REPAIR] ne "0"}]
# The clock repair can be left out too (ECO_CLOCK_REPAIR = 0): on the top
# its repeaters and larger buffers on the register trunk added 131 ps to
# the hub registers' clock, and setup fell from -319.0 to -494.0 ps.
set repair_clock [expr {[env_var_or_empty ECO_CLOCK_REPAIR] ne "0"}]
# A capped round (ECO_CELL_CAP, a percentage of the A0 database's
# standard cells) spends its cells in a set order, for a level whose full
# repair is over the change budget: the drivers of the slowest data pins
# first, each upsized by one drive a pass, until the cap less
# ECO_CAP_RESERVE cells is spent, then repair_design on the nets still
# over ECO_CAP_DESIGN_SLEW alone, then hold. repair_design and hold repair
# take no limit on the cells they add, so the reserve is their share, and
# the budget's count stops the stage where they go past it. The cap is
# counted from the round's database, so it runs as the only round, on
# the A0 database.
set cell_cap [env_var_or_empty ECO_CELL_CAP]
if {$cell_cap ne ""} {
  if {$rounds != 1 || [file normalize $start_odb] ne [file normalize $input_odb]} {
    error "eco: a capped ECO runs as one round on the A0 database"
  }
  set a0_cells 0
  set handle [open $a0_list]
  foreach line [split [read $handle] \n] {
    if {[lindex [split $line \t] end] eq "standard"} {
      incr a0_cells
    }
  }
  close $handle
  if {$repair_setup} {
    error "eco: a capped ECO leaves setup to be reported (ECO_SETUP_REPAIR = 0), since its repair takes no limit on cells"
  }
  set cap_cells [expr {int(floor($a0_cells * $cell_cap / 100.0))}]
  set cap_reserve [setting ECO_CAP_RESERVE]
  record "cap: $cell_cap% of $a0_cells standard cells, $cap_cells cells, $cap_reserve of them kept for repair_design and hold"
}

# Count the standard cells added, removed, resized or moved since a
# snapshot of the round's start, and return their names as a dict
proc changed_since {block before} {
  set names [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set names $name 1
      continue
    }
    lassign [dict get $before $name] old_master location orient
    if {$old_master ne [$master getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict set names $name 1
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict set names $name 1
    }
  }
  return $names
}

# In a capped round, repair_design works only on the nets with a load pin
# over ECO_CAP_DESIGN_SLEW ps, the others held by dont_touch for it, so
# that the cells it adds stay few; with the setting empty it is left out
proc repair_design_over {limit slew_margin round} {
  if {$limit eq ""} {
    record "round $round: repair_design left out in a capped round"
    return
  }
  set block [ord::get_db_block]
  set chosen [dict create]
  foreach entry [dict get [transitions_over $limit $::clock_transition] data] {
    set driver [pin_driver [lindex $entry 0]]
    if {$driver ne ""} {
      dict set chosen [[$driver getNet] getName] 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $chosen [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  record "round $round: repair_design on the [dict size $chosen] nets with a pin over $limit ps, [llength $held] nets held"
  repair_design -slew_margin $slew_margin -verbose
  foreach net $held {
    if {[$block findNet [$net getName]] eq $net} {
      $net setDoNotTouch 0
    }
  }
}

# With ECO_GLOBAL_ROUTE = full, a round routes every signal net again from
# a global route of its own, as the level's route stage does, in place of
# the incremental route of the touched nets. On S22R the incremental route
# of 4,250 nets ended congested (GRT-0115, run C3), the detailed route took
# bus nets of 72 um round 460 um of wire, and setup fell by 190 ps. The
# incremental session also had the port hold step stop with GRT-0703 (run
# C1). Detailed routing starts only where this route has no congestion.
set full_route [expr {[env_var_or_empty ECO_GLOBAL_ROUTE] eq "full"}]

proc global_route_all {round} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  record "round $round: wires of all $destroyed routed signal nets destroyed, for a global route of every net"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set report $::env(REPORTS_DIR)/eco_congestion_round$round.rpt
  file delete -force $report
  global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
  set congested 0
  if {[file exists $report]} {
    set handle [open $report]
    set congested [regexp -all {violation type:} [read $handle]]
    close $handle
  }
  record "round $round: global route of every net, $congested congested gcell edges ([elapsed])"
  if {$congested > 0} {
    write_db $::env(RESULTS_DIR)/eco_round${round}_congested.odb
    error "eco: the global route of round $round is congested ($congested gcell edges in $report), so it is not routed in detail"
  }
}

set summary {}
set current_spef $spef
read_parasitics $current_spef
read_constraints
record "targets: data transition $::data_transition ps, clock transition $::clock_transition ps, hold uncertainty $::hold_uncertainty ps"
set result [figures "start"]

set slew_margin [setting ECO_SLEW_MARGIN]
set clock_margin [setting ECO_CLOCK_MARGIN]
set route_args [list -droute_end_iter [setting ECO_ROUTE_END_ITERATION] -verbose 1]
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= $rounds && [llength [dict get $result missed]] > 0} {incr round} {
  record "round $round: to repair [join [dict get $result missed] {, }] ([elapsed])"
  remove_fillers

  # Note every instance's master, place and nets
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}}]]
  }
  if {!$full_route} {
    global_route -start_incremental
  }

  # Repair the clock above the leaves
  set rewired {}
  if {$repair_clock} {
    set clock_target [expr {$::clock_transition - $clock_margin}]
    lassign [repair_clock_transitions $::data_transition $clock_target $::env(ECO_CLOCK_PORT_BUFFER) 3] clock_changes left rewired
    record "round $round: $clock_changes clock changes, [llength $left] clock pins over $clock_target ps left at leaves"
    foreach entry $left {
      record "round $round: clock pin [lindex $entry 0] [format %.1f [lindex $entry 1]] ps at a leaf"
    }
  } else {
    record "round $round: the clock tree is reported, not repaired (ECO_CLOCK_REPAIR = 0)"
  }

  # Upsize the drivers of slow data pins before repair buffers them
  set data_target [expr {$::data_transition * (1 - $slew_margin / 100.0)}]
  # A round for hold alone (ECO_DESIGN_REPAIR = 0) leaves the upsizing
  # and repair_design out
  set repair_slew [expr {[env_var_or_empty ECO_DESIGN_REPAIR] ne "0"}]
  if {$repair_slew && $cell_cap ne ""} {
    set free [changed_since $block $before]
    set allowance [expr {max(0, $cap_cells - $cap_reserve - [dict size $free])}]
    set upsized [upsize_drivers $data_target $::clock_transition 3 $allowance $free [env_var_or_empty ECO_CAP_SETUP_FLOOR]]
    record "round $round: $upsized upsizes within an allowance of $allowance cells ([elapsed])"
  } elseif {$repair_slew} {
    set upsized [upsize_drivers $data_target $::clock_transition 3]
    record "round $round: $upsized drivers upsized ([elapsed])"
  } else {
    record "round $round: no upsizing or transition repair (ECO_DESIGN_REPAIR = 0)"
  }
  check_budget round${round}_upsized

  # Read the parasitics again, estimate the rewired clock nets and read the
  # budgets of the new tree
  # A cell resized outside repair leaves the estimator's record behind
  # (EST-0104 in repair_design), and reading them again sets it right.
  read_parasitics $current_spef
  foreach name $rewired {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  sta::delays_invalid
  read_constraints

  # Repair with the tree and the scan shift paths in view
  # The tree's buffers and inverters stay out of repair, which the clock
  # step above has done. Clock gates stay free, because repair_design stops
  # (RSZ-3006) where it must buffer a net into a dont_touch gate's enable.
  # The port nets, which the A0 flow kept from repair, are free for the
  # transition repair, and buffer removal stays off so that no port loses
  # its buffer.
  source [file join $eco_dir .. common cts_scan_enable.tcl]
  set clock_cells {}
  foreach inst [$block getInsts] {
    set clock_in 0
    set clock_out 0
    set data_in 0
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} continue
      set clock [sta::is_clock [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]]
      if {[$term isOutputSignal]} {
        incr clock_out $clock
      } elseif {$clock} {
        incr clock_in
      } else {
        incr data_in
      }
    }
    if {$clock_out > 0 && $clock_in > 0 && $data_in == 0} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
  set port_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend port_nets $net
    }
  }
  # Ports held by case analysis in ECO_FREE_CASE (test_mode on the top)
  # are freed for this repair alone, since it passes over constant nets
  # and timing repair would chase the paths that they open.
  set free_case [env_var_or_empty ECO_FREE_CASE]
  foreach port $free_case {
    unset_case_analysis [get_ports $port]
  }
  if {$repair_slew && $cell_cap ne ""} {
    repair_design_over [env_var_or_empty ECO_CAP_DESIGN_SLEW] $slew_margin $round
  } elseif {$repair_slew} {
    repair_design -slew_margin $slew_margin -verbose
  }
  foreach port $free_case {
    set_case_analysis 0 [get_ports $port]
  }
  check_budget round${round}_design
  if {$repair_setup} {
    repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN] -sequence sizeup,swap,buffer -skip_buffer_removal -verbose
    check_budget round${round}_setup
  } else {
    record "round $round: setup is reported, not repaired (ECO_SETUP_REPAIR = 0)"
  }
  repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] -verbose
  # The input ports' paths that hold repair leaves get delay cells of
  # their own where ECO_PORT_HOLD_FLOOR is set, as long as their setup
  # slack stays at that floor (flow/eco/port_hold.tcl)
  set port_hold_floor [env_var_or_empty ECO_PORT_HOLD_FLOOR]
  if {$port_hold_floor ne ""} {
    set kept [repair_port_hold [setting ECO_HOLD_MARGIN] $port_hold_floor $::port_hold_cells 6]
    record "round $round: $kept delay cells on the input ports' branches ([elapsed])"
  }
  if {$cell_cap ne ""} {
    record "round $round: [dict size [changed_since $block $before]] cells changed before placement, against the cap of $cap_cells ([elapsed])"
  }
  foreach inst $clock_cells {
    $inst setDoNotTouch 0
  }
  foreach net $port_nets {
    if {[$block findNet [$net getName]] eq $net} {
      $net setDoNotTouch 1
    }
  }

  # Find the changed cells and the nets whose pins changed
  set changed {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}}]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } else {
      lassign [dict get $before $name] master location orient old_nets
      if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend changed $inst
      } elseif {$now ne $old_nets} {
        foreach net [concat $old_nets $now] {
          dict set nets $net 1
        }
      }
    }
  }

  # Legalize the changed cells only
  # The others are locked around detailed placement, so that only new and
  # resized cells move, and get their own status back after it.
  set locked {}
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "eco: $violations placement violations after the repair of round $round"
  }
  global_connect
  record "round $round: [llength $changed] cells added, resized or moved, [dict size $nets] more nets rewired ([elapsed])"

  # Count the changes against the A0 database before routing
  check_budget round${round}_placed

  # A trial (ECO_DRY_RUN = 1) stops here, timed with the extracted
  # parasitics of the untouched nets and the placement estimate of the
  # changed ones, as repair saw them
  if {[env_var_or_empty ECO_DRY_RUN] eq "1"} {
    set result [figures "round $round placed"]
    write_db $::env(RESULTS_DIR)/eco_round${round}_placed.odb
    record "trial: stopped before routing ([elapsed])"
    exit 0
  }

  # Reroute the nets of changed cells and the rewired nets
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  record "round $round: wires of $destroyed of [dict size $nets] touched nets destroyed"
  if {$full_route} {
    global_route_all $round
  } else {
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_round$round.rpt
  }

  # With ECO_ROUTE_ALL = 1 every signal wire goes, and the router starts
  # again from the global route's guides. On the top, the incremental
  # detailed route of S19's repair stopped after 28 minutes (DRT-1231) at
  # a pin of an untouched flip-flop beside the new cells, whose access the
  # kept wires blocked.
  if {[env_var_or_empty ECO_ROUTE_ALL] eq "1"} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    record "round $round: wires of all $destroyed routed signal nets destroyed, to route again from the guides"
  }
  set drc_report $::env(REPORTS_DIR)/eco_route_drc_round$round.rpt
  detailed_route -output_drc $drc_report {*}$route_args
  set drc 0
  if {[file exists $drc_report]} {
    set drc [llength [regexp -all -inline -line {^violation type} [read [set handle [open $drc_report]]]]]
    close $handle
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_round$round.log]
  record "round $round: routed with $drc violations and $antennas antenna violations ([elapsed])"
  if {$drc > 0} {
    write_db $::env(RESULTS_DIR)/eco_round${round}_unrouted.odb
    error "eco: detailed routing of round $round left $drc violations ($drc_report)"
  }

  # Fill the rows and keep the round's database
  # Extraction rewrites the wires without the router's patches (the bank's
  # M2 then failed sign-off's min-area rule 15,264 times), so the database
  # is written ahead of it, and the last round's copy is the result.
  filler_placement $::env(FILL_CELLS)
  global_connect
  set routed_odb $::env(RESULTS_DIR)/eco_round$round.odb
  write_db $routed_odb

  # Extract the routed level and time it
  set current_spef $::env(RESULTS_DIR)/eco_round$round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $current_spef
  read_parasitics $current_spef
  read_constraints
  set result [figures "round $round routed"]
}

# Write the database and its constraints
# The constraints are written with scan_en free and its own paths false,
# as the A0 flow's are.
if {[info exists routed_odb]} {
  file copy -force $routed_odb $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
read_constraints
source [file join $eco_dir .. common cts_scan_enable.tcl]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the rounds
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "ECO of $::env(DESIGN_NAME) from $input_odb ([elapsed])"
puts $report [join $summary \n]
if {[llength [dict get $result missed]] > 0} {
  puts $report "targets missed: [join [dict get $result missed] {, }]"
} else {
  puts $report "targets met"
}
close $report
record "wrote $::env(RESULTS_DIR)/6_1_fill.odb and 6_1_fill.sdc ([elapsed])"
if {[llength [dict get $result missed]] > 0} {
  record "targets missed after [expr {$round - 1}] rounds: [join [dict get $result missed] {, }]"
} else {
  record "targets met"
}
