# Port buffers

proc port_net {net} {
  return [get_nets [$net getName]]
}

# Keep repair off the nets of the signal ports. Setup repair removes
# buffers on critical paths, port buffers included: on B9 it took the one
# of scan_in[1], which then fed a scan flop directly.
proc protect_port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend nets [port_net $net]
    }
  }
  set_dont_touch $nets
  puts "port_nets.tcl: [llength $nets] port nets kept from repair"
}

# Put a buffer back on each input port whose net reaches logic other than
# buffers and hold cells, at the port's pin
proc restore_port_buffers {buffer_cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set restored 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set logic 0
    foreach load [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic == 0} continue
    # Build the buffer in the database, because insert_buffer needs the
    # detailed placer set up and crashed without it
    set buffer [odb::dbInst_create $block $master ${prefix}_[incr restored]]
    set inner [odb::dbNet_create $block ${prefix}_${restored}_out]
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2000}]
    $buffer setPlacementStatus PLACED
    puts "port_nets.tcl: buffer put back on [$bterm getName]"
  }
  global_connect
  return $restored
}
