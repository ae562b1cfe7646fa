include = "signoff/dir_bank.limits.toml"
name = "dir_bank-b0"
design = "designs/dir_bank.json"

# Folder of the B0 results, which make eco-bank and eco-slice write
[vars]
b0_build = "build"

# The B0 ECO changes no logic, so the synthesized netlist is A0's
[files]
synth = "build/dir_bank/synth.v"
odb = "$b0_build/dir_bank_b0/final.odb"
gds = "$b0_build/dir_bank_b0/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank/func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank/shift_b0.sdc"]

# Every port is a cycle of the band's wire between a register of the hub and
# one of the bank. These are the bank's share of it, as the bank's SDC derives.
[[timing.port]]
name = "*"
input_ns = [0.035, 0.770]
output_ns = [0.0, 0.730]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# The chains are stitched by the flow, and scan_en drives the clock gates'
# test enables, which function mode holds low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# The B0 clock transition of 50 ps, in place of the kit's 60 ps at TT
[limits]
clock_slew_ps = 50

# The ECO starts from the routed A0 bank (after its clock repair, make
# bank-clock) and keeps its outline, pins, ports, logic, macros and
# placement. Its own clock buffers (eco_clock_*: the port buffer and the
# repeaters, beside the two that the A0 clock repair added) stand above the
# leaves, as do the two tree buffers that it resized. The next five keep
# their cell, place and sinks, and are now fed by one of those buffers; no
# register's or SRAM's leaf changes. The other names are cells that the ECO
# resized and detailed placement then moved to fit their new width, its
# other cells being locked.
[frozen]
start = "build/dir_bank/results/asap7/dir_bank/clock/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco_clock_*", "clkbuf_split_5", "clkbuf_split_6",
  "clkbuf_0_core_clk", "delaybuf_7_core_clk", "clkbuf_leaf_42_core_clk_regs",
  "clkbuf_leaf_43_core_clk_regs", "clkbuf_leaf_45_core_clk_regs",
  "load_slew21753", "place12187", "u_pending_table/_25788_",
  "u_pending_table/place17271", "u_pending_table/place20889", "u_pipe/place19576",
  "u_sharer_array/_5369_", "u_sharer_array/place17322", "u_sharer_array/place17413",
  "u_sharer_array/place17448", "u_sharer_array/place18073", "u_sharer_array/place18288",
  "u_tag_array/place16506"
]
reason = "eco_clock_* are the clock buffers above the leaves, a buffer at the core_clk port and repeaters on the tree's long nets, added by the B0 ECO for the 50 ps clock transition (and the two repeaters of the A0 clock repair, which it leaves as they are); clkbuf_split_5 and clkbuf_split_6 drive only leaf buffers and were resized to BUFx24 for it; the five tree cells from clkbuf_0_core_clk to clkbuf_leaf_45_core_clk_regs are unchanged but fed by those new buffers; the 13 others were resized for transition or setup and moved by detailed placement to fit their new width"
