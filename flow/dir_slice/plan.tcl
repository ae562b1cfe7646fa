# Slice floorplan

# Sizes in um
set ::slice_channel 12.0
set ::slice_grid 0.432
set ::slice_row 0.27
set ::slice_row_halo 1.08

# Wires that cross the band at each edge of the hub's column: four banks'
# 222 wires each and the 68 broadcast request wires, against about 28
# horizontal tracks per um of band on M2, M4 and M6
set ::slice_edge_wires 956
set ::slice_band_tracks 28.0

# Length over height of the strip, inside the 6.65 to 7.35 that chip
# integration allows and under the 285,000 um2 area ceiling
set ::slice_ratio 6.85

# Read the bank's outline from its abstract
proc slice_bank_size { lef } {
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "MACRO dir_bank" $text]
  set pattern {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)}
  if { $start < 0 || ![regexp -start $start $pattern $text -> width height] } {
    error "no outline of dir_bank in $lef"
  }
  return [list $width $height]
}

# Snap a length down to the grid that keeps the bank's pins on the top's
# tracks and sites
proc slice_on_grid { length } {
  set steps [expr { int(floor($length / $::slice_grid + 1e-6)) }]
  return [format %.3f [expr { $steps * $::slice_grid }]]
}

# Bank pitch along the row: the bank and at most one channel
proc slice_bank_pitch { bank_width } {
  return [slice_on_grid [expr { $bank_width + $::slice_channel }]]
}

# Band height: the rows that the wires at the column's edges need, above
# the rows' halo over the banks
proc slice_band {} {
  set rows [expr { int(ceil($::slice_edge_wires / $::slice_band_tracks / $::slice_row - 1e-6)) }]
  return [format %.3f [expr { $::slice_row_halo + $rows * $::slice_row }]]
}

# West edge of B4: the strip's length at its ratio, less the four eastern
# banks and their three channels, on the grid
proc slice_east_x { bank_width bank_height } {
  set height [expr { $bank_height + [slice_band] }]
  set east [expr { 3 * [slice_bank_pitch $bank_width] + $bank_width }]
  return [slice_on_grid [expr { $::slice_ratio * $height - $east }]]
}

# Column width between B3 and B4
proc slice_column { bank_width bank_height } {
  set west [expr { 3 * [slice_bank_pitch $bank_width] + $bank_width }]
  return [format %.3f [expr { [slice_east_x $bank_width $bank_height] - $west }]]
}

# West edge of bank index, B0 to B3 west of the column and B4 to B7 east
# of it
proc slice_bank_x { index bank_width bank_height } {
  set pitch [slice_bank_pitch $bank_width]
  if { $index < 4 } {
    return [format %.3f [expr { $index * $pitch }]]
  }
  set east [slice_east_x $bank_width $bank_height]
  return [format %.3f [expr { $east + ($index - 4) * $pitch }]]
}

# Die: eight banks, six channels and the column wide, one bank and the
# band tall
proc slice_outline { bank_width bank_height } {
  set width [expr { [slice_bank_x 7 $bank_width $bank_height] + $bank_width }]
  set height [expr { $bank_height + [slice_band] }]
  return [list 0 0 [format %.3f $width] [format %.3f $height]]
}

if { [info exists argv0] && [file tail $argv0] eq "plan.tcl" } {
  lassign [slice_bank_size [lindex $argv 0]] bank_width bank_height
  puts [slice_outline $bank_width $bank_height]
}
