# Clock net splitting

# Split every tree net whose transition at a load is over the target into
# two halves along its longer side, each behind a buffer at its centroid.
# A net of three loads or fewer is left, since its wire sets its slew.
# The tree builder leaves some nets of 100 um or more to a dozen leaf
# buffers, which routed at up to 128 ps (bank run B10).
proc split_clock_nets {pattern target master_name prefix rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set split 0
    foreach net [get_nets -hierarchical $pattern] {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] < 4} continue
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $target} continue
      set terms {}
      set xs {}
      set ys {}
      foreach pin $loads {
        set term [sta::sta_to_db_pin $pin]
        lassign [$term getAvgXY] found x y
        lappend terms [list $x $y $term]
        lappend xs $x
        lappend ys $y
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
      set terms [lsort -integer -index $axis $terms]
      set half [expr {[llength $terms] / 2}]
      set db_net [sta::sta_to_db_net $net]
      foreach part [list [lrange $terms 0 $half-1] [lrange $terms $half end]] {
        set sum_x 0
        set sum_y 0
        foreach item $part {
          incr sum_x [lindex $item 0]
          incr sum_y [lindex $item 1]
        }
        set name ${prefix}_[incr count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$sum_x / [llength $part] - [$master getWidth] / 2}] \
          [expr {$sum_y / [llength $part] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block clknet_$name]
        $new_net setSigType CLOCK
        foreach item $part {
          set term [lindex $item 2]
          $term disconnect
          $term connect $new_net
        }
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm Y] connect $new_net
      }
      puts [format "clock_split.tcl: split %s (%d loads, %.1f ps)" [get_full_name $net] [llength $loads] $worst]
      incr split
    }
    if {$split == 0} break
  }
  estimate_parasitics -placement
  return $count
}
