# dir_bank: the directory bank partition, placed 8 times in dir_slice

kind = "block"
kit = "asap7"

# planned size about 22,000 cells; a ceiling at twice that
cells = 44000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the bank's share of the 3% static drop; the top has 2%
[limits]
ir_drop_pct = 1.0

# the SRAM models carry no power
[power]
macro_mw.fakeram_256x128 = 3.0

# six 256x128 SRAMs of 1,404.5 um2 each
[[goal]]
figure = "macro_area_um2"
min = 8400

# outline at the 54% utilization of cells, taps and SRAMs, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 24100
