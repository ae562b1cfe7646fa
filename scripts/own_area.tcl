# Area figures of a level

proc record {key args} {
  puts [string trimright "own_area: $key [join $args { }]"]
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "own_area: the setting $name is missing"
  }
  return [string trim $::env($name)]
}

# Read the database
set odb_file [setting OWN_ODB]
set level [setting OWN_LEVEL]
set hold_masters [setting OWN_HOLD_MASTERS]
set hold_names [setting OWN_HOLD_NAMES]
if {$level ni {bank slice}} {
  error "own_area: OWN_LEVEL is $level, neither bank nor slice"
}
if {![file readable $odb_file]} {
  error "own_area: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "own_area: $odb_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]
record design name=[$block getName] level=$level odb=$odb_file instances=[llength [$block getInsts]]

# Sort the instances
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set totals [dict create standard 0.0 taps 0.0 macros 0.0 fill 0.0 slvt 0.0 hold 0.0]
set counts [dict create standard 0 taps 0 macros 0 fill 0 slvt 0 hold 0]
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
    lappend blocks $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master isFiller]} {
    set kind fill
  } else {
    set kind standard
    if {[string match *_SL $name]} {
      dict incr counts slvt
      dict set totals slvt [expr {[dict get $totals slvt] + $size}]
    }
    set hold 0
    foreach pattern $hold_masters {
      if {[string match $pattern $name]} {
        set hold 1
      }
    }
    foreach pattern $hold_names {
      if {[string match $pattern [$inst getName]]} {
        set hold 1
      }
    }
    if {$hold} {
      dict incr counts hold
      dict set totals hold [expr {[dict get $totals hold] + $size}]
    }
  }
  dict incr counts $kind
  dict set totals $kind [expr {[dict get $totals $kind] + $size}]
}
foreach kind {standard taps macros fill} {
  record cells kind=$kind count=[dict get $counts $kind] area_um2=[format %.1f [dict get $totals $kind]]
}
set standard_count [dict get $counts standard]
set standard_area [dict get $totals standard]
if {$standard_count == 0} {
  error "own_area: $odb_file holds no standard cells"
}

# Measure utilization
set used [expr {$standard_area + [dict get $totals taps] + [dict get $totals macros]}]
record utilization core_um2=[format %.1f $core_area] used_um2=[format %.1f $used] \
  percent=[format %.2f [expr {100.0 * $used / $core_area}]]

# Measure the SLVT share
record slvt cells=[dict get $counts slvt] of=$standard_count \
  percent=[format %.2f [expr {100.0 * [dict get $counts slvt] / $standard_count}]] \
  area_percent=[format %.2f [expr {100.0 * [dict get $totals slvt] / $standard_area}]]

# Measure the hold buffers
record hold_buffers cells=[dict get $counts hold] area_um2=[format %.1f [dict get $totals hold]] \
  percent=[format %.2f [expr {100.0 * [dict get $totals hold] / $standard_area}]] \
  masters=[join $hold_masters ,] names=[join $hold_names ,]

# Measure the channels between the bank partitions
if {$level eq "slice"} {
  set banks {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] ne "dir_bank"} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "own_area: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
  }
  set banks [lsort -integer -index 0 $banks]
  record banks count=[llength $banks] order=[join [lmap entry $banks {lindex $entry 3}] ,]
  for {set index 1} {$index < [llength $banks]} {incr index} {
    lassign [lindex $banks [expr {$index - 1}]] west_left west_right west_y west
    lassign [lindex $banks $index] east_left east_right east_y east
    record channel west=$west east=$east width_um=[format %.3f [expr {double($east_left - $west_right) / $dbu}]] \
      offset_y_um=[format %.3f [expr {double($east_y - $west_y) / $dbu}]]
  }
}
record done
