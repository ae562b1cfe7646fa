# Netlist of a placed database

read_db $::env(SCAN_FLUSH_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "scan_flush_export.tcl: $::env(SCAN_FLUSH_ODB) holds no block"
}

write_verilog $::env(SCAN_FLUSH_VERILOG)
puts "scan_flush_export.tcl: [$block getName], [llength [$block getInsts]] instances"
