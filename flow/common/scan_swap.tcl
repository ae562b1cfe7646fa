# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_swap.tcl: the design has no scan_en port with a net"
}
set scan_enable [$scan_enable_port getNet]

# Collect the flops first, since the loop destroys instances
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {$others ne {}} {
  error "scan_swap.tcl: flops with no scan twin: [join [lrange $others 0 9] {, }]"
}

# Rebuild each flop as a scan flop
# scan_replace fails on ASAP7, and swapMaster refuses SDFH for its extra
# pins. Each DFFHQN is therefore rebuilt as the SDFH of the same drive and
# threshold, under the same name and on the same nets, with its scan enable
# on scan_en. The scan inputs stay open until the chains are stitched after
# global placement.
foreach flop $flops {
  lassign $flop inst scan_name
  set name [$inst getName]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no master $scan_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap.tcl: [llength $flops] flops swapped to SDFH"
