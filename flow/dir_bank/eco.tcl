# dir_bank slew ECO

set input_odb $::env(ECO_INPUT_ODB)
set spef $::env(ECO_INPUT_SPEF)
set target $::env(ECO_SLEW_TARGET)
set limit $::env(ECO_SLEW_LIMIT)
set rounds $::env(ECO_ROUNDS)
set allowed_loss $::env(ECO_TIMING_LOSS)
foreach file [list $input_odb $spef $::env(ECO_INPUT_SDC) $::env(BANK_SDC)] {
  if {![file readable $file]} {
    error "eco.tcl: cannot read $file"
  }
}
if {$target > $limit} {
  error "eco.tcl: the target of $target ps lies above the limit of $limit ps"
}

# Read the three corners that sign-off times
# Typical is not one of the flow's corners, so its Liberty comes from the
# platform's list.
define_corners slow typical fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] fast $::env(FAST_LIB_FILES)] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# Load the routed bank with the faster flavour's cells
read_db $input_odb
set block [ord::get_db_block]
set fast_lef $::env(ECO_FAST_LEF)
if {[[ord::get_db] findLib [file rootname [file tail $fast_lef]]] eq "NULL"} {
  read_lef $fast_lef
}

# Time it with the sign-off constraints at the A0 figures
# The SDC derives the port budgets from the mean clock arrival, so it is
# read after the parasitics, and again once the swaps have moved the tree.
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
unset -nocomplain ::env(REPAIR_STEPPING)
set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc $::env(BANK_SDC)
  set_propagated_clock [all_clocks]
}
read_constraints

# Take the worst setup and hold slack of each corner
proc timing_figures {} {
  set figures {}
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    dict set figures $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $figures
}

proc report_figures {label figures} {
  dict for {corner values} $figures {
    puts [format "eco.tcl: %-6s %-7s setup WNS %7.1f ps, worst hold %6.1f ps" \
      $label $corner [dict get $values setup] [dict get $values hold]]
  }
}
set before [timing_figures]
report_figures before $before

# List the pins over a slew, the worst corner of each
proc slews_over {threshold} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $threshold} {
        dict set found [get_full_name $pin] $slew
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew > $threshold} {
      dict set found [$bterm getName] $slew
    }
  }
  return $found
}

# Find the instance that drives a pin's net
proc driver_of {name} {
  set block [ord::get_db_block]
  set term [$block findITerm $name]
  set net [expr {$term eq "NULL" ? [[$block findBTerm $name] getNet] : [$term getNet]}]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      return [$load getInst]
    }
  }
  return ""
}

# Find the twin of the next faster flavour, with the same outline and pins
proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[dict get {R L L SL} $flavour]]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  if {$pins ne [lsort [lmap term [$twin getMTerms] {$term getName}]]} {
    return ""
  }
  return $twin
}

# Swap the drivers of the pins over the target, round by round
set first [slews_over $target]
puts "eco.tcl: [dict size $first] pins over the $target ps target before the ECO"
dict for {name slew} $first {
  puts [format "eco.tcl:   %-45s %6.1f ps" $name $slew]
}
set swapped {}
set stuck {}
for {set round 1} {$round <= $rounds} {incr round} {
  set over [slews_over $target]
  if {[dict size $over] == 0} {
    break
  }
  set drivers {}
  dict for {name slew} $over {
    set driver [driver_of $name]
    if {$driver eq ""} {
      dict set stuck $name "no driving cell"
      continue
    }
    dict lappend drivers [$driver getName] $name
  }
  set changed 0
  dict for {driver_name pins} $drivers {
    set driver [$block findInst $driver_name]
    set master [$driver getMaster]
    set twin [faster_twin $master]
    if {$twin eq ""} {
      foreach name $pins {
        dict set stuck $name "[$master getName] has no faster twin"
      }
      continue
    }
    $driver swapMaster $twin
    dict set swapped $driver_name [list [$master getName] [$twin getName]]
    incr changed
    puts "eco.tcl: round $round: $driver_name [$master getName] -> [$twin getName] for [join $pins {, }]"
  }
  if {$changed == 0} {
    break
  }
  dict for {name slew} $over {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports $name]
    }
    puts [format "eco.tcl: round %d: %-45s %6.1f -> %6.1f ps" $round $name $slew [get_property $pin slew_max]]
  }
}

# Judge the slews
set left [slews_over $target]
set failed [dict filter $left script {name slew} {expr {$slew > $limit}}]
dict for {name slew} $left {
  set reason [expr {[dict exists $stuck $name] ? [dict get $stuck $name] : "rounds used up"}]
  puts [format "eco.tcl: still over the target: %-45s %6.1f ps (%s)" $name $slew $reason]
}
puts "eco.tcl: [dict size $swapped] cells swapped, [dict size $left] pins over the $target ps target, [dict size $failed] over the $limit ps limit"
foreach corner {slow typical fast} {
  report_check_types -max_slew -violators -scenes $corner
}

# Count the SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "eco.tcl: %d SLVT cells of %d, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Compare setup and hold with the port budgets of the new tree
read_constraints
set after [timing_figures]
report_figures before $before
report_figures after $after

# Judge the losses
set worse {}
foreach corner {slow typical fast} {
  foreach check {setup hold} {
    set old [dict get $before $corner $check]
    set new [dict get $after $corner $check]
    if {$new < 0.0 || $old - $new > $allowed_loss} {
      lappend worse [format "%s %s %.1f to %.1f ps" $corner $check $old $new]
    }
  }
}

# Stop on a slew over the limit or on lost slack
if {[dict size $failed] > 0} {
  error "eco.tcl: [dict size $failed] pins over the $limit ps slew limit after the ECO"
}
if {[llength $worse] > 0} {
  error "eco.tcl: slack lost beyond $allowed_loss ps or negative: [join $worse {, }]"
}

# Write the stage's results
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb and 6_1_fill.sdc"
