# Bus repeaters

# The buses between the hub and the banks run up to 600 um along the band.
# Left to repair_design they get a BUFx2 every 40 um, which doubles the
# top's cell count and its bus delay. Give every long net of few loads a
# trunk of BUFx12f repeaters in the band instead, one per span, before
# repair_design sees the net.
# ORFS sources this hook inside a procedure, so the values that the
# procedures below share are global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::slice_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set ::slice_span [expr { 70 * $dbu }]
set min_length [expr { 140 * $dbu }]
set max_loads 64

# Put the trunk in the middle of the band's rows
set bank [[ord::get_db] findMaster dir_bank]
set band_bottom [expr { [$bank getHeight] + 2 * $dbu }]
set band_top [expr { [[$block getCoreArea] yMax] - 2 * $dbu }]
set ::slice_trunk_y [expr { ($band_bottom + $band_top) / 2 }]

# Return the location of a pin of a net
proc slice_pin_x { term } {
  lassign [$term getAvgXY] found x y
  return $x
}

# Chain the loads on one side of the driver, nearest first, through a
# repeater every span, and return the number of repeaters
proc slice_trunk { net driver_x loads direction name } {
  set block [ord::get_db_block]
  set span $::slice_span
  set count 0
  set position $driver_x
  set current $net
  foreach load $loads {
    lassign $load x term
    while { abs($x - $position) > $span } {
      set position [expr { $position + $direction * $span }]
      set inst [odb::dbInst_create $block $::slice_repeater ${name}_$count]
      set next [odb::dbNet_create $block ${name}_${count}_net]
      [$inst findITerm A] connect $current
      [$inst findITerm Y] connect $next
      $inst setLocation [expr { int($position) }] [expr { int($::slice_trunk_y) }]
      $inst setPlacementStatus PLACED
      set current $next
      incr count
    }
    if { $current ne $net } {
      $term disconnect
      $term connect $current
    }
  }
  return $count
}

# Select signal nets driven by one cell output with a long span
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver NULL
  set loads {}
  set skip 0
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    } elseif { [[$term getMTerm] getSigType] eq "CLOCK" } {
      set skip 1
    } else {
      lappend loads $term
    }
  }
  if { $skip || $driver eq "NULL" || [llength $loads] == 0 || [llength $loads] > $max_loads } {
    continue
  }
  if { [string match TIE* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set xs [list [slice_pin_x $driver]]
  foreach term $loads {
    lappend xs [slice_pin_x $term]
  }
  set xs [lsort -integer $xs]
  if { [lindex $xs end] - [lindex $xs 0] >= $min_length } {
    lappend candidates [list $net $driver $loads]
  }
}

# Build a trunk east and west of each driver
set repeaters 0
set index 0
foreach candidate $candidates {
  lassign $candidate net driver loads
  set driver_x [slice_pin_x $driver]
  set east {}
  set west {}
  foreach term $loads {
    set x [slice_pin_x $term]
    if { $x >= $driver_x } {
      lappend east [list $x $term]
    } else {
      lappend west [list $x $term]
    }
  }
  incr repeaters [slice_trunk $net $driver_x [lsort -integer -index 0 $east] 1 bus_${index}_east]
  incr repeaters [slice_trunk $net $driver_x [lsort -integer -decreasing -index 0 $west] -1 bus_${index}_west]
  incr index
}
puts "repeaters: $repeaters BUFx12f on [llength $candidates] nets longer than [expr { $min_length / $dbu }] um"
