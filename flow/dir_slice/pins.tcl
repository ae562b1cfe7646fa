# Slice pins

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set bank [[ord::get_db] findMaster dir_bank]
set bank_width [expr { [$bank getWidth] / double($dbu) }]
set bank_height [expr { [$bank getHeight] / double($dbu) }]

# Return the ports of a link, valid first and credit last
proc slice_link_pins { prefix } {
  set pins {}
  foreach name {valid flit credit} {
    set ports [lsort -dictionary [get_ports -quiet ${prefix}_${name}*]]
    foreach port $ports {
      lappend pins [get_name $port]
    }
  }
  if { [llength $pins] == 0 } {
    error "no ports for link $prefix"
  }
  return $pins
}

# Place the mesh links on the north edge's middle third, one group each
set north_start [format %.3f [expr { $die_width / 3.0 }]]
set north_end [format %.3f [expr { 2.0 * $die_width / 3.0 }]]
foreach link {mesh_req mesh_ack mesh_inv mesh_gnt} {
  set_io_pin_constraint -region top:$north_start-$north_end \
    -pin_names [slice_link_pins $link] -group -order
}

# Place the LLC link under the hub's column between B3 and B4
set channel_start [expr { [slice_bank_x 3 $bank_width $bank_height] + $bank_width + 0.5 }]
set channel_end [expr { [slice_bank_x 4 $bank_width $bank_height] - 0.5 }]
foreach link {llc_fwd llc_cpl} {
  set_io_pin_constraint -region bottom:$channel_start-$channel_end \
    -pin_names [slice_link_pins $link] -group -order
}

# Place the register port, clocks, resets, strap and test pins on the west
# edge at the band, clear of B0
set west_start [format %.3f [expr { $bank_height + 1.0 }]]
set west_end [format %.3f [expr { $die_height - 0.5 }]]
set west_pins {}
foreach pattern {core_clk cfg_clk core_rst_n cfg_rst_n slice_id* test_mode
                 scan_en scan_in* scan_out* csr_*} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend west_pins [get_name $port]
  }
}
set_io_pin_constraint -region left:$west_start-$west_end -pin_names $west_pins

# Check that every port has a side
set placed [concat $west_pins]
foreach link {mesh_req mesh_ack mesh_inv mesh_gnt llc_fwd llc_cpl} {
  lappend placed {*}[slice_link_pins $link]
}
set missing {}
foreach port [get_ports *] {
  if { [lsearch -exact $placed [get_name $port]] < 0 } {
    lappend missing [get_name $port]
  }
}
if { [llength $missing] > 0 } {
  error "ports without a side: $missing"
}
puts "pins: [llength $placed] ports, north $north_start-$north_end, south $channel_start-$channel_end, west $west_start-$west_end"
