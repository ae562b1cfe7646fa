# West port buffers

# Global placement leaves a port's buffer anywhere between its pin and its
# loads, and repair_design leaves the port's own net alone, so a buffer far
# from its pin drives a long unrepaired wire. Put the buffers of the west
# edge's ports at their pins, so that the long wire becomes the inner net,
# which the bus repeaters and repair_design treat like any other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^(csr_|scan_|slice_id|core_rst_n|cfg_rst_n|test_mode)} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  $inst setLocation [expr { [$pin xMax] + $dbu }] [$pin yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "ports: $moved west port buffers moved to their pins"
