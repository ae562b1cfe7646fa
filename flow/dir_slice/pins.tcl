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

# Return the names of ports, sorted. get_ports returns handles, whose
# order follows their addresses, so the names are sorted instead.
proc slice_port_names { pattern } {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# The link pins' order along their edges is the recorded one of
# pin_order.txt (scripts/pin_order.py), checked against the ports first
set slice_pin_order [file join [file dirname [info script]] pin_order.txt]
set slice_link_ports {}
foreach link {mesh_req mesh_ack mesh_inv mesh_gnt llc_fwd llc_cpl} {
  foreach name {valid flit credit} {
    lappend slice_link_ports {*}[slice_port_names ${link}_${name}*]
  }
}
set ports_file [file join $::env(RESULTS_DIR) slice_link_ports.txt]
set out [open $ports_file w]
puts $out [join $slice_link_ports "\n"]
close $out
if { [catch { exec python3 [file join [file dirname [info script]] .. .. scripts pin_order.py] \
                check $slice_pin_order $ports_file } result] } {
  error "pins: $slice_pin_order does not fit the ports: $result"
}
puts $result
# ORFS sources this file inside a procedure, so the order is a global
set ::slice_link_order {}
set in [open $slice_pin_order r]
foreach line [split [read $in] "\n"] {
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  dict set ::slice_link_order [lindex $fields 0] [lrange $fields 1 end]
}
close $in

# Return the ports of a link, valid first and credit last, in the
# recorded order
proc slice_link_pins { prefix } {
  if { ![dict exists $::slice_link_order $prefix] } {
    error "no ports for link $prefix"
  }
  return [dict get $::slice_link_order $prefix]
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
  lappend west_pins {*}[slice_port_names $pattern]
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
