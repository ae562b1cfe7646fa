# Floorplan and scan check

set failures 0

proc fail {what} {
  global failures
  puts "check_floorplan: FAIL $what"
  incr failures
}

proc pass {what} {
  puts "check_floorplan: ok   $what"
}

proc judge {good what} {
  if {$good} {
    pass $what
  } else {
    fail $what
  }
}

# Read a setting of the flow
proc setting {name {kind double}} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "check_floorplan: the flow's setting $name is missing"
  }
  set value [string trim $::env($name)]
  if {$kind ne "string" && ![string is $kind -strict $value]} {
    error "check_floorplan: the setting $name = '$value' does not parse as $kind"
  }
  return $value
}

# Targets
set utilization_range {50.0 54.0}
set pin_layers {M3 M5}
set supply_layer M5
set supply_row_pitch 45.0
set supply_pin_length 1.0
set sram_master fakeram_256x128
set sram_order {
  u_sharer_array/u_sharer_sram_0/u_macro MY
  u_sharer_array/u_sharer_sram_1/u_macro R0
  u_tag_array/u_tag_sram_0/u_macro MY
  u_tag_array/u_tag_sram_1/u_macro R0
  u_sharer_array/u_sharer_sram_2/u_macro MY
  u_sharer_array/u_sharer_sram_3/u_macro R0
}
set channel_min 11.0
set tap_distance 30.0

# Read the settings and the database
set odb_file [setting CHECK_ODB string]
set channels [setting SRAM_CHANNELS string]
if {[llength $channels] != 3} {
  error "check_floorplan: SRAM_CHANNELS = '$channels' is not three widths"
}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set chains [setting SCAN_CHAINS integer]
set top_layer [setting MAX_ROUTING_LAYER string]
set bottom_layer [setting MIN_ROUTING_LAYER string]
if {![file exists $odb_file]} {
  error "check_floorplan: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
puts "check_floorplan: $odb_file"

# Check the routing layers
judge [expr {$top_layer eq "M5" && $bottom_layer eq "M2"}] "routing layers $bottom_layer to $top_layer (M2 to M5)"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Check the outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[$master isFiller]} {
    continue
  } else {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_range low high
judge [expr {$utilization >= $low && $utilization <= $high}] \
  "utilization [format %.1f $utilization]% of [format %.1f $core_area] um2 (target $low to $high%)"
judge [expr {[$die xMin] == [$core xMin] && [$die yMin] == [$core yMin] && [$die xMax] == [$core xMax] && [$die yMax] == [$core yMax]}] \
  "core fills the die, [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um"

# Check the SRAM row
set count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr count
  }
}
judge [expr {$count == [llength $sram_order] / 2}] "$count $sram_master instances (6)"
set x [$core xMin]
set index 0
foreach {name orientation} $sram_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no SRAM $name"
    continue
  }
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  judge [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient] ($orientation)"
  judge [expr {$status in {FIRM LOCKED COVER}}] "$name placement status $status (fixed)"
  judge [expr {[$box yMin] == [$core yMin]}] "$name flush with the south edge"
  if {$index % 2} {
    set gap [um [expr {[$box xMin] - $x}]]
    set channel [lindex $channels [expr {$index / 2}]]
    judge [expr {abs($gap - $channel) < 0.001 && $gap >= $channel_min}] \
      "pin channel before $name [format %.3f $gap] um (setting $channel, at least $channel_min)"
  } else {
    judge [expr {[$box xMin] == $x}] "$name abuts its west neighbour or the core edge"
  }
  set x [$box xMax]
  incr index
}
judge [expr {$x == [$core xMax]}] "SRAM row ends on the core's east edge"

# Check the keep-outs
set halo_dbu_x [ord::microns_to_dbu $halo_x]
set halo_dbu_y [ord::microns_to_dbu $halo_y]
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu_x && [$row_box xMax] > [$box xMin] - $halo_dbu_x &&
        [$row_box yMin] < [$box yMax] + $halo_dbu_y && [$row_box yMax] > [$box yMin] - $halo_dbu_y} {
      incr intrusions
    }
  }
}

# Cells stand in rows only once they are legalized, so before that the
# rows alone are judged.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst $cells {
  if {[lindex [$inst getLocation] 1] % $row_height != 0} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst $cells {
    set cell_box [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell_box xMin] < [$box xMax] + $halo_dbu_x && [$cell_box xMax] > [$box xMin] - $halo_dbu_x &&
          [$cell_box yMin] < [$box yMax] + $halo_dbu_y && [$cell_box yMax] > [$box yMin] - $halo_dbu_y} {
        incr intrusions
      }
    }
  }
  set judged "row or cell"
} else {
  set judged "row (cells not legalized yet)"
}
judge [expr {$intrusions == 0}] "keep-outs of $halo_x x $halo_y um around the SRAMs hold no $judged ($intrusions intrusions)"

# Check the taps of the rows beside the SRAMs
set tap_boxes [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend tap_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set sram_top 0
foreach inst $macros {
  set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
}
set channel_rows 0
set untapped 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $sram_top} continue
  incr channel_rows
  set centres {}
  if {[dict exists $tap_boxes [$row_box yMin]]} {
    foreach span [dict get $tap_boxes [$row_box yMin]] {
      lassign $span left right
      if {$left >= [$row_box xMin] && $right <= [$row_box xMax]} {
        lappend centres [expr {($left + $right) / 2.0}]
      }
    }
  }
  set farthest inf
  if {$centres ne {}} {
    set farthest 0
    foreach point [list [$row_box xMin] [$row_box xMax]] {
      set nearest [tcl::mathfunc::min {*}[lmap centre $centres {expr {abs($point - $centre)}}]]
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  if {$farthest == inf || [um $farthest] > $tap_distance} {
    incr untapped
  }
}
judge [expr {$channel_rows > 0 && $untapped == 0}] "$channel_rows rows beside the SRAMs, $untapped without a tap in reach ($tap_distance um)"

# Check the signal pins
set north [$die yMax]
set misplaced {}
set positions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend misplaced "[$bterm getName] has [llength $bpins] pins"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] != $north || [lsearch -exact $pin_layers $layer] < 0} {
    lappend misplaced "[$bterm getName] on $layer at y [um [$box yMax]]"
  }
  lappend positions [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
}
judge [expr {$misplaced eq {}}] "[llength $positions] signal pins on the north edge on [join $pin_layers { or }] [lrange $misplaced 0 4]"

# Check that no signal pin stands over the end of a supply strap of its
# own layer, whose end-of-line spacing it would break
set strap_clearance [ord::microns_to_dbu 0.1]
set strap_reach [ord::microns_to_dbu 0.3]
set strap_ends {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      lappend strap_ends [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $strap_ends {
        lassign $strap strap_layer x0 x1 y1
        if {$strap_layer eq $layer && [$box xMax] > $x0 - $strap_clearance && [$box xMin] < $x1 + $strap_clearance
            && $y1 > [$box yMin] - $strap_reach} {
          lappend crowded [$bterm getName]
          break
        }
      }
    }
  }
}
judge [expr {$strap_ends ne {} && $crowded eq {}}] "[llength $crowded] signal pins within 0.1 um of a supply strap's end on their layer [lrange $crowded 0 4]"
set order [lmap entry [lsort -integer -index 0 $positions] {lindex $entry 1}]
set broken {}
set buses [dict create]
set slot 0
foreach name $order {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $slot $bit]
  }
  incr slot
}
dict for {bus bits} $buses {
  if {$bus in {scan_in scan_out}} continue
  set slots [lsort -integer [lmap entry $bits {lindex $entry 0}]]
  set ordered [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  if {[lindex $slots end] - [lindex $slots 0] + 1 != [llength $slots] || $ordered ne [lsort -integer $ordered]} {
    lappend broken $bus
  }
}
judge [expr {$broken eq {}}] "[dict size $buses] buses each in one run of pins, bit by bit [join $broken { }]"
set clock [$block findBTerm core_clk]
if {$clock eq "NULL"} {
  fail "no port core_clk"
} else {
  set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  judge [expr {$offset <= 0.1}] "core_clk [format %.1f [expr {100 * $offset}]]% of the width from mid-edge (at most 10%)"
}

# Check the supply pins
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no supply port $net_name"
    continue
  }
  set rows {}
  set wrong 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer || [um [$box getDY]] > $supply_pin_length} {
        incr wrong
      }
      lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set rows [lsort -integer -unique $rows]
  set widest 0
  for {set row 1} {$row < [llength $rows]} {incr row} {
    set widest [expr {max($widest, [lindex $rows $row] - [lindex $rows [expr {$row - 1}]])}]
  }
  set lowest [expr {$rows eq {} ? inf : [um [lindex $rows 0]]}]
  judge [expr {$rows ne {} && $wrong == 0}] "$net_name pins on $supply_layer, each at most $supply_pin_length um long ($wrong others)"
  judge [expr {[llength $rows] > 1 && [um $widest] <= $supply_row_pitch}] \
    "$net_name pin rows [llength $rows], at most [format %.2f [um $widest]] um apart (at most $supply_row_pitch)"
  judge [expr {$lowest < [um $sram_top]}] "$net_name has a pin row over the SRAMs"
}

# Check the grid's top layer
set high 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
judge [expr {$high == 0}] "supply straps end at $top_layer ($high shapes above)"

# Check the scan chains
set flops {}
set plain {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
judge [expr {$plain eq {}}] "[llength $plain] flops without scan [lrange $plain 0 4]"

# Find the scan inputs and outputs that a net reaches through buffers
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output "scan_out\[$chain\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain has no scan_in\[$chain\] net"
    continue
  }
  set length 0
  set next [scan_sinks [$input getNet]]
  while {[llength $next] == 1 && [lindex $next 0] ne $output} {
    set name [lindex $next 0]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain meets $name a second time"
      break
    }
    dict set on_chain $name $chain
    incr length
    set qn [[$block findInst $name] findITerm QN]
    set next [expr {[$qn getNet] eq "NULL" ? {} : [scan_sinks [$qn getNet]]}]
  }
  judge [expr {$next eq [list $output] && $length > 0}] "chain $chain from scan_in\[$chain\] to $output through $length flops"
  lappend lengths $length
}
set missing {}
foreach name $flops {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
judge [expr {$missing eq {}}] "[llength $flops] scan flops, [llength $missing] on no chain [lrange $missing 0 4]"
if {[llength $lengths] == $chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= 1}] "chain lengths [join $lengths { and }] differ by at most one"
}

if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
