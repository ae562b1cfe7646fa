# LLC channel rows

# The channels carry wires only and get no rows, except the one between B3
# and B4 under the LLC pins, which needs rows for the link's repeaters. The
# tap cell step cuts rows around the banks first, so add these afterwards,
# with a tap at each end. The bottom row stays out: its outer rail would lie
# on the die's edge, where pdngen drops its vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { int(round($::env(MACRO_ROWS_HALO_Y) * $dbu)) }]

set band_row NULL
foreach row [$block getRows] {
  if { $band_row eq "NULL" || [[$row getBBox] yMin] < [[$band_row getBBox] yMin] } {
    set band_row $row
  }
}
set site [$band_row getSite]
set step [$site getWidth]
set height [$site getHeight]
set band_y [[$band_row getBBox] yMin]
set band_orient [$band_row getOrient]
set other_orient [expr { $band_orient eq "R0" ? "MX" : "R0" }]

set west [expr { [[[$block findInst u_bank_3] getBBox] xMax] + $halo }]
set west [expr { ($west + $step - 1) / $step * $step }]
set east [expr { [[[$block findInst u_bank_4] getBBox] xMin] - $halo }]
set sites [expr { ($east - $west) / $step }]

# Fill the channel up to the band's first row, keeping the rows' parity
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]
set count 0
for { set y [expr { $band_y - $height }] } { $y >= $height } { incr y -$height } {
  set parity [expr { (($band_y - $y) / $height) % 2 }]
  set orient [expr { $parity ? $other_orient : $band_orient }]
  odb::dbRow_create $block llc_row_$count $site $west $y $orient HORIZONTAL $sites $step
  foreach x [list $west [expr { $west + $sites * $step - $tap_width }]] side {west east} {
    set inst [odb::dbInst_create $block $tap llc_tap_${count}_$side]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
  incr count
}
puts [format "llc rows: %d rows of %d sites between B3 and B4, %.3f to %.3f um" \
  $count $sites [expr { $west / double($dbu) }] [expr { ($west + $sites * $step) / double($dbu) }]]
