# dir_bank function mode

# Clock
create_clock -name core_clk -period 1176 [get_ports core_clk]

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
# Hold scan shift off, because function mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every port is a cycle of wire between a register of the hub and a
# register of the bank. The hub's register drives up to 600 um of the band's
# wire, repeated every 100 um. An RC chain of that wire (M6, six BUFx4f,
# RVT, slow corner, late derate) timed at 573 ps from the hub's clock to
# the bank's pin, and at 525 ps from the bank's pin to the hub's register
# including its setup. The bank's inputs go straight to registers and its
# outputs come straight from registers, so inside the bank a port needs a
# buffer and at most 150 um of wire: about 170 ps in, and 210 ps out with
# the clock-to-output. Each side gets its need and half of the rest of the
# 1141 ps left after the setup uncertainty.
#
#   input:  573 + (1141 - 573 - 170) / 2 = 772, so 770 ps
#   output: 525 + (1141 - 525 - 210) / 2 = 728, so 730 ps
#
# The hub's register changes no sooner than its fast-corner clock-to-output
# (39 ps) after the edge, so the input minimum is 35 ps. The hub's register
# holds with margin behind 600 um of repeaters, so the output minimum is 0.
source /opt/signoff/sdc.tcl
set band [at_mean_arrival core_clk]
set_input_delay {*}$band -max 770 [all_inputs -no_clocks]
set_input_delay {*}$band -min 35 [all_inputs -no_clocks]
set_output_delay {*}$band -max 730 [all_outputs]
set_output_delay {*}$band -min 0 [all_outputs]
