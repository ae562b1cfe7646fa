# dir_slice: the directory slice, top level with eight dir_bank partitions

kind = "block"
kit = "asap7"

# planned size of the top's own logic about 15,000 cells; a ceiling at twice that
cells = 30000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

# request, ack, invalidation and grant links
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# forward and completion
[[timing.port]]
name = "llc_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# register port on cfg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the top's share of the 3% static drop; each bank has 1%
[limits]
ir_drop_pct = 2.0

# sustained workload with addresses spread over the banks: FIGURE requests_per_kcycle
[[goal]]
figure = "bench_requests_per_kcycle"
min = 990

# uncontended mesh request to multicast flit, worst bank and slot: FIGURE invalidation_latency_cycles
[[goal]]
figure = "bench_invalidation_latency_cycles"
max = 10

# outline of the strip, about 1:7: eight banks, channels of at most 12 um, and the hub
[[goal]]
figure = "die_area_um2"
max = 285000
