# dir_bank clock tree setup

# Estimate the tree's wires on M5, where they are routed. The platform's
# clock wire (51 ohm/um) is far slower than M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Take the SRAMs off the clock net. The tree builder would give them a
# macro tree of their own, clocked well ahead of the registers. They are
# hung on the register tree after it is built.
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr freed
  }
}
if {$freed != 6} {
  error "pre_cts.tcl: took $freed SRAM clock pins off the clock net, not 6"
}
puts "pre_cts.tcl: $freed SRAM clock pins taken off the clock net"
