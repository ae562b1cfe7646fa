# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 5.4]

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  error "scan_stitch.tcl: [llength $flops] scan flops for $chains chains"
}

# Snake through a column, one band at a time, in the given vertical order
proc snake {flops band downward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$downward} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend path {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $path
}

# Find the net that a scan input port feeds, past its port buffer
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $sinks 0] getInst]
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Free a scan output port from its tie cell and port buffer, which then
# drive nothing
proc free_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# The net on a flop's QN, made if the flop's output was unused
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Stitch the chains
# Each chain takes a vertical strip of the core with an equal share of the
# flops, west to east. It runs down the west half of its strip and back up
# the east half, band by band, so that both its ends lie near the north
# edge and its pins. SDFH has only QN, so every SI takes the inverted output
# of the flop before it: the chains invert at each stage, and the test
# patterns must allow for it.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set path [concat [snake [lrange $strip 0 [expr {$middle - 1}]] $band 1] [snake [lrange $strip $middle end] $band 0]]

  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop $path {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  free_port $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts "scan_stitch.tcl: chain $chain has [llength $path] flops, from [[lindex $path 0 0] getName] to [[lindex $path end 0] getName]"
}
