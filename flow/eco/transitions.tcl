# Transition repair of the ECO

# List the pins and output ports over each transition limit, worst corner
# and edge, as {data {{pin slew} ...} clock {...}}, with the worst of each
# kind under data_worst and clock_worst. OpenSTA leaves the -clock_path
# limit out at clock pins, so both limits are checked here.
proc transitions_over {data_limit clock_limit} {
  set over [dict create data {} clock {} data_worst 0.0 clock_worst 0.0]
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "transitions.tcl: unparsed slew $slew at [get_full_name $pin]"
    }
    set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
    if {$slew > $limit} {
      dict lappend over $kind [list $pin $slew]
    }
    if {$slew > [dict get $over ${kind}_worst]} {
      dict set over ${kind}_worst $slew
    }
  }
  return $over
}

# Find the driver of a pin's net in the database: an instance's output
# term, a block's input term, or nothing
proc pin_driver {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set net [$bterm getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_bterm {term} {
  return [string match *dbBTerm* $term]
}

# Tell whether a cell is off limits by the DONT_USE_CELLS patterns
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the next larger drive of a master: same function, same flavour,
# the least area above its own, with Liberty at every corner
proc larger_size {master} {
  if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  set best_area 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${stem}x\[0-9p\]+f?$flavour\$" $name] || [dont_use $name]} continue
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area <= $area || ($best ne "" && $candidate_area >= $best_area)} continue
      if {[llength [get_lib_cells -quiet */$name]] < [llength $::env(CORNERS)]} continue
      set pins [lsort [lmap term [$candidate getMTerms] {$term getName}]]
      if {$pins ne [lsort [lmap term [$master getMTerms] {$term getName}]]} continue
      set best $candidate
      set best_area $candidate_area
    }
  }
  return $best
}

# Tell whether every load of a clock net is a buffer, an inverter or a
# clock gate, so that its driver stands above the registers' and SRAMs'
# leaves
proc above_leaves {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc worst_slew {entries} {
  return [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
}

# Place a new clock buffer at a point, on the net it drives
proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_clknet_$name]
  $output setSigType CLOCK
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$buffer findITerm A] connect $input
  $input setDoNotTouch $kept
  [$buffer findITerm Y] connect $output
  return $output
}

# Repair the clock transitions above the leaves
# A port that drives the tree gets a buffer at its pin. A buffer or an
# inverter above the leaves takes its next larger drive. A clock gate, or a
# driver at the largest drive, gets repeaters halfway along the wires to
# the loads over the limit: a buffer at its own size, the port buffer
# after an inverter or a gate, so that no load changes polarity. A
# repeater adds its delay but takes about three quarters of the wire's. A
# clone beside those loads was tried and lengthened the parent's wire
# instead. A leaf never changes, so its pins are returned as left over.
# Nets with new loads are estimated from placement, and a resized driver's
# net keeps its extracted wire.
proc repair_clock_transitions {data_limit clock_limit port_buffer rounds} {
  set block [ord::get_db_block]
  set port_master [[ord::get_db] findMaster $port_buffer]
  if {$port_master eq "NULL"} {
    error "transitions.tcl: no master $port_buffer"
  }
  set changed 0
  set left {}
  set rewired {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach entry [dict get [transitions_over $data_limit $clock_limit] clock] {
      lassign $entry pin slew
      set driver [pin_driver $pin]
      if {$driver eq ""} {
        error "transitions.tcl: no driver found for [get_full_name $pin]"
      }
      dict lappend drivers $driver [list [get_full_name $pin] $slew]
    }
    if {[dict size $drivers] == 0} break
    set left {}
    set nets {}
    set before $changed
    dict for {driver pins} $drivers {
      if {[is_bterm $driver]} {
        set port [$driver getName]
        if {[$block findInst eco_clock_port_$port] ne "NULL"} {
          lappend left {*}$pins
          continue
        }
        set net [$driver getNet]
        set box [[lindex [$driver getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [$port_master getWidth]), [$core xMax] - [$port_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [$port_master getHeight]), [$core yMax] - [$port_master getHeight])}]
        set loads [$net getITerms]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach term $loads {
          $term disconnect
        }
        set output [add_clock_buffer $port_master eco_clock_port_$port $x $y $net]
        foreach term $loads {
          $term connect $output
        }
        $net setDoNotTouch $kept
        lappend nets $net $output
        record "clock: buffer $port_buffer at port $port for [llength $loads] loads, worst [format %.1f [worst_slew $pins]] ps"
        incr changed
        continue
      }
      set inst [$driver getInst]
      set net [$driver getNet]
      if {![above_leaves $net]} {
        lappend left {*}$pins
        continue
      }
      set master [$inst getMaster]
      set larger [expr {[regexp {^(BUF|INV|CKINV)} [$master getName]] ? [larger_size $master] : ""}]
      if {$larger ne ""} {
        set name [$inst getName]
        replace_cell [get_cells $name] [lindex [get_lib_cells */[$larger getName]] 0]
        record "clock: $name [$master getName] -> [$larger getName]"
        incr changed
        continue
      }
      # Repeat the wire to each group of loads over the limit, halfway
      # between the driver and the group's centroid. Loads within 20 um of
      # each other form a group, and a group within 10 um of the driver
      # stays on it, since the driver's lighter load speeds it up.
      set over_names [lmap entry $pins {lindex $entry 0}]
      lassign [$inst getLocation] origin_x origin_y
      set groups {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set name [string map {\\ ""} [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {[lsearch -exact $over_names $name] < 0} continue
        lassign [$term getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [lindex $groups $index 0] first_x first_y
          if {abs($x - $first_x) + abs($y - $first_y) <= [ord::microns_to_dbu 20]} {
            lset groups $index end+1 [list $x $y $term]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list [list $x $y $term]]
        }
      }
      set repeater_master [expr {[string match BUF* [$master getName]] ? $master : $port_master}]
      set repeated 0
      foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        if {abs($x - $origin_x) + abs($y - $origin_y) < [ord::microns_to_dbu 10]} continue
        set repeater_name eco_clock_repeater_[incr ::eco_clock_repeaters]
        while {[$block findInst $repeater_name] ne "NULL"} {
          set repeater_name eco_clock_repeater_[incr ::eco_clock_repeaters]
        }
        foreach load $group {
          [lindex $load 2] disconnect
        }
        set output [add_clock_buffer $repeater_master $repeater_name [expr {($origin_x + $x) / 2}] [expr {($origin_y + $y) / 2}] $net]
        foreach load $group {
          [lindex $load 2] connect $output
        }
        lappend nets $net $output
        record "clock: $repeater_name after [$inst getName] for [llength $group] loads, worst [format %.1f [worst_slew $pins]] ps"
        incr changed
        incr repeated
      }
      if {$repeated == 0} {
        lappend left {*}$pins
      }
    }
    if {$changed == $before} break
    foreach net [lsort -unique $nets] {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL"} {
        error "transitions.tcl: the timer does not find net [$net getName]"
      }
      est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    lappend rewired {*}[lmap net $nets {$net getName}]
  }
  return [list $changed $left [lsort -unique $rewired]]
}

# Tell whether a pin of an instance has less setup slack than floor ps
proc setup_slack_under {name floor} {
  foreach pin [get_pins -quiet $name/*] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $floor} {
      return 1
    }
  }
  return 0
}

# Upsize the drivers of data pins over the limit, each by one drive a round
# With an allowance, a round takes the drivers by their slowest pin, the
# slowest first, and passes over the rest once the allowance is spent: a
# driver costs
# one cell the first time it is upsized, and nothing where it is in the
# dict free (cells that the ECO has changed already) or was upsized in an
# earlier round, so later rounds can still upsize those again.
# A driver whose pins have less setup slack than setup_floor ps, where
# one is given, is left as it is, since its larger input loads the path
# ahead of it.
proc upsize_drivers {data_limit clock_limit rounds {allowance ""} {free {}} {setup_floor ""}} {
  set resized 0
  set spent 0
  set upsized [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach entry [dict get [transitions_over $data_limit $clock_limit] data] {
      lassign $entry pin slew
      set driver [pin_driver $pin]
      if {$driver eq "" || [is_bterm $driver]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set name [$inst getName]
      if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
        dict set drivers $name [list $inst $slew]
      }
    }
    set order [lsort -real -decreasing -index 1 [lmap {name entry} $drivers {list $name [lindex $entry 1]}]]
    set round_resized 0
    set capped 0
    set kept 0
    foreach item $order {
      set name [lindex $item 0]
      set inst [lindex [dict get $drivers $name] 0]
      set larger [larger_size [$inst getMaster]]
      if {$larger eq ""} continue
      if {$setup_floor ne "" && [setup_slack_under $name $setup_floor]} {
        incr kept
        continue
      }
      set cost [expr {[dict exists $free $name] || [dict exists $upsized $name] ? 0 : 1}]
      if {$allowance ne "" && $spent + $cost > $allowance} {
        incr capped
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$larger getName]] 0]
      dict set upsized $name 1
      incr spent $cost
      incr round_resized
    }
    set note [expr {$allowance eq "" ? "" : ", $spent of $allowance cells of the allowance spent, $capped left over it"}]
    if {$setup_floor ne ""} {
      append note ", $kept left for setup slack under $setup_floor ps"
    }
    record "data: round $round, [dict size $drivers] drivers over [format %.1f $data_limit] ps, $round_resized upsized$note"
    incr resized $round_resized
    if {$round_resized == 0} break
  }
  return $resized
}
