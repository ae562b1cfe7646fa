# Net names apart from instance names

# A net that shares its name with an instance breaks the SPEF name map, so
# that sign-off reads such nets without parasitics, and the Verilog
# netlist. The bus repeaters of S13 named their nets after themselves.
# Rename each such net before the final report, which writes both.
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  for {set index 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr index} {
    set new ${name}_net$index
  }
  $net rename $new
  incr renamed
}
puts "net_names.tcl: $renamed nets renamed apart from instances"
if {$renamed > 0} {
  write_db $::env(NAMES_ODB)
}
