# dir_bank scan shift mode

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Margins and design rules
source constraints/common/margins.tcl

# SRAM clock
# The tree clocks the SRAMs 50 ps ahead of the registers, because their 828
# inputs need 50 ps of hold and a hold buffer on each would break the
# hold-buffer budget. Model that offset on the ideal clock until the tree is
# built, after which the tree itself gives it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -50 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
}

# Scan
# Hold the scan enable high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The band's wires are the same in shift, so the function mode's budgets stand.
source /opt/signoff/sdc.tcl
set band [at_mean_arrival core_clk]
set_input_delay {*}$band -max 770 [all_inputs -no_clocks]
set_input_delay {*}$band -min 35 [all_inputs -no_clocks]
set_output_delay {*}$band -max 730 [all_outputs]
set_output_delay {*}$band -min 0 [all_outputs]
