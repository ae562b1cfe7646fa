#!/usr/bin/env tclsh
# Slice outline check

# Usage: check_outline.tcl BANK_LEF
# Derives the slice's outline from the bank's abstract by the floorplan's
# own rules and holds it to the strip's targets.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow dir_slice plan.tcl]

if { [llength $argv] != 1 } {
  puts "check_outline: usage: check_outline.tcl BANK_LEF"
  exit 2
}
set lef [lindex $argv 0]
if { ![file readable $lef] } {
  puts "check_outline: FAIL cannot read $lef"
  exit 1
}
if { [catch { slice_bank_size $lef } size] } {
  puts "check_outline: FAIL $size"
  exit 1
}
lassign $size bank_width bank_height

# Targets
set ratio_min 6.65
set ratio_max 7.35
set slice_area_max 285000.0
set bank_area_max 24100.0
set channel_max 12.0

set missed 0
proc judge { ok text } {
  global missed
  if { $ok } {
    puts "check_outline: pass $text"
  } else {
    puts "check_outline: FAIL $text"
    incr missed
  }
}

# Outline
lassign [slice_outline $bank_width $bank_height] x0 y0 width height
set ratio [expr { $width / $height }]
set area [expr { $width * $height }]
puts [format "check_outline: bank %.3f x %.3f um, slice %.3f x %.3f um" $bank_width $bank_height $width $height]
judge [expr { $ratio >= $ratio_min && $ratio <= $ratio_max }] \
  [format "ratio %.2f:1 (%.2f to %.2f)" $ratio $ratio_min $ratio_max]
judge [expr { $area <= $slice_area_max }] [format "slice area %.0f um2 (at most %.0f)" $area $slice_area_max]
judge [expr { $bank_width * $bank_height <= $bank_area_max }] \
  [format "bank area %.0f um2 (at most %.0f)" [expr { $bank_width * $bank_height }] $bank_area_max]

# Bank positions on the grid that keeps the bank's pins on the top's tracks
for { set index 0 } { $index < 8 } { incr index } {
  set x [slice_bank_x $index $bank_width $bank_height]
  set steps [expr { $x / $::slice_grid }]
  judge [expr { abs($steps - round($steps)) < 1e-6 }] [format "B%d at %.3f um, on the %.3f um grid" $index $x $::slice_grid]
}

# Channels and the hub's column
for { set index 1 } { $index < 8 } { incr index } {
  set gap [expr { [slice_bank_x $index $bank_width $bank_height] \
    - [slice_bank_x [expr { $index - 1 }] $bank_width $bank_height] - $bank_width }]
  if { $index == 4 } {
    set column $gap
    continue
  }
  judge [expr { $gap >= 0 && $gap <= $channel_max }] \
    [format "channel B%d-B%d %.3f um (0 to %.1f)" [expr { $index - 1 }] $index $gap $channel_max]
}
set west [expr { [slice_bank_x 3 $bank_width $bank_height] + $bank_width }]
set east [expr { $west + $column }]
judge [expr { $column > $channel_max }] [format "hub column B3-B4 %.3f um wide" $column]
judge [expr { $west >= $width / 3.0 && $east <= 2.0 * $width / 3.0 }] \
  [format "hub column %.1f to %.1f um inside the north edge's middle third (%.1f to %.1f)" \
    $west $east [expr { $width / 3.0 }] [expr { 2.0 * $width / 3.0 }]]

# Band: the horizontal tracks for the wires at each edge of the column
set band [expr { $height - $bank_height - $::slice_row_halo }]
set tracks [expr { $band * $::slice_band_tracks }]
judge [expr { $tracks >= $::slice_edge_wires }] \
  [format "band %.2f um above the rows' halo, %.0f tracks for %d wires" $band $tracks $::slice_edge_wires]

if { $missed > 0 } {
  puts "check_outline: $missed targets missed"
  exit 1
}
puts "check_outline: every target met"
