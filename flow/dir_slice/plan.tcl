# Slice floorplan

# Sizes in um
set ::slice_channel 12.0
set ::slice_grid 0.432
set ::slice_row 0.27
set ::slice_row_halo 1.08

# The top's own cells at the first, flat synthesis, in um2, and what scan
# flops (16%) and the clock tree and repair (10%) add to them
set ::slice_hub_area 3611
set ::slice_growth 1.28
set ::slice_density 0.60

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

# Band height: the hub's grown area over the middle third at the placement
# density, in whole rows, above the rows' halo over the banks
proc slice_band { die_width } {
  set area [expr { $::slice_hub_area * $::slice_growth }]
  set height [expr { $area / ($die_width / 3.0 * $::slice_density) }]
  set rows [expr { int(ceil($height / $::slice_row - 1e-6)) }]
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
