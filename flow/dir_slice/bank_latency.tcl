# Bank clock latency before the tree

# A bank's views clock its outputs and inputs through its own tree, 311 ps
# behind its pin at the slow corner, while the top's registers are still on
# the ideal clock. The top's tree will delay its registers to match, so
# move the banks' pins back by that much until the tree is built.
set_clock_latency -$::env(BANK_CLOCK_INSERTION) [get_pins -of_objects [get_cells -filter "ref_name == dir_bank"] -filter "name == core_clk"]
puts "bank_latency.tcl: bank clock pins at -$::env(BANK_CLOCK_INSERTION) ps until the tree is built"
