# Clone the clock gates whose registers spread along the band
#
# Each egress entry's 102 invalidation registers sit beside their mesh pins,
# over about 175 um of the hub, behind one clock gate. The tree builder then
# buffers that gate's net over the whole span, and on S13 its tree took
# 304 ps after the gate once routed, against 155 ps on the estimate it was
# balanced on. Here a gate whose registers span more than
# SLICE_GATE_CLONE_SPAN um along the band gets clones, one for each further
# span, with the same clock, enable and test enable, and the registers are
# shared out among them in order of x, in groups of equal size. The gates
# are then placed onto their registers with the rest.

set gate_block [ord::get_db_block]
set gate_dbu [$gate_block getDbUnitsPerMicron]
set gate_span [expr {$::env(SLICE_GATE_CLONE_SPAN) * $gate_dbu}]
set gate_clones 0
set gate_split 0
set ::gate_clone_inputs [dict create]
foreach gate [$gate_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [$gate findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $x $term]
    }
  }
  if {[llength $sinks] < 2} continue
  set sinks [lsort -integer -index 0 $sinks]
  set width [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  set count [expr {int(ceil($width / double($gate_span)))}]
  if {$count < 2} continue
  set per [expr {int(ceil([llength $sinks] / double($count)))}]
  set inputs {}
  foreach pin {CLK ENA SE} {
    set term [$gate findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "gate_clones.tcl: [$gate getName] has no net on $pin"
    }
    dict set inputs $pin [$term getNet]
  }
  foreach pin {ENA SE} {
    dict set ::gate_clone_inputs [[dict get $inputs $pin] getName] 1
  }
  for {set index 1} {$index < $count} {incr index} {
    set part [lrange $sinks [expr {$index * $per}] [expr {($index + 1) * $per - 1}]]
    if {[llength $part] == 0} break
    set clone [odb::dbInst_create $gate_block [$gate getMaster] "[$gate getName]_clone$index"]
    if {$clone eq "NULL"} {
      error "gate_clones.tcl: cannot clone [$gate getName]"
    }
    lassign [$gate getLocation] gx gy
    $clone setLocation $gx $gy
    $clone setPlacementStatus PLACED
    dict for {pin input} $inputs {
      [$clone findITerm $pin] connect $input
    }
    set clone_net [odb::dbNet_create $gate_block "[$net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $part {
      set term [lindex $sink 1]
      $term disconnect
      $term connect $clone_net
    }
    incr gate_clones
  }
  incr gate_split
}
puts "gate_clones.tcl: $gate_split clock gates over [expr {$gate_span / $gate_dbu}] um cloned, $gate_clones clones"
