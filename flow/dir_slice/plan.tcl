# Slice floorplan

# Sizes in um
set ::slice_channel 12.0
set ::slice_grid 0.432
set ::slice_row 0.27
set ::slice_row_halo 1.08

# The top's cells in the band's middle third at placement (run S10, 77.6%
# of its 7,808 um2 of rows), in um2, and the placement density
set ::slice_hub_area 6059
set ::slice_density 0.60

# S10's global route found the hub's third of its 71 band rows at 2.19 times
# their horizontal capacity
set ::slice_routed_rows 71
set ::slice_route_demand 2.19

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

# Bank pitch along the row: the bank and at most one channel, on the grid
# that keeps the bank's M3 and M5 pins on the top's tracks and sites
proc slice_bank_pitch { bank_width } {
  set steps [expr { int(floor(($bank_width + $::slice_channel) / $::slice_grid + 1e-6)) }]
  return [format %.3f [expr { $steps * $::slice_grid }]]
}

proc slice_bank_x { index bank_width } {
  return [format %.3f [expr { $index * [slice_bank_pitch $bank_width] }]]
}

# Band height: the rows that the hub's cells need over the middle third at
# the placement density, or the rows that its wiring needs, whichever is
# more, above the rows' halo over the banks
proc slice_band { die_width } {
  set height [expr { $::slice_hub_area / ($die_width / 3.0 * $::slice_density) }]
  set cell_rows [expr { int(ceil($height / $::slice_row - 1e-6)) }]
  set route_rows [expr { int(ceil($::slice_routed_rows * $::slice_route_demand - 1e-6)) }]
  set rows [expr { max($cell_rows, $route_rows) }]
  return [format %.3f [expr { $::slice_row_halo + $rows * $::slice_row }]]
}

# Die: eight banks and seven channels wide, one bank and the band tall
proc slice_outline { bank_width bank_height } {
  set width [expr { [slice_bank_x 7 $bank_width] + $bank_width }]
  set height [expr { $bank_height + [slice_band $width] }]
  return [list 0 0 [format %.3f $width] [format %.3f $height]]
}

if { [info exists argv0] && [file tail $argv0] eq "plan.tcl" } {
  lassign [slice_bank_size [lindex $argv 0]] bank_width bank_height
  puts [slice_outline $bank_width $bank_height]
}
