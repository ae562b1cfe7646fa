include = "signoff/dir_slice.limits.toml"
design = "designs/dir_slice.json"

[files]
synth = "build/dir_slice/synth.v"
odb = "build/dir_slice/final.odb"
gds = "build/dir_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice/shift.sdc"]

# Scan chain ends in function mode, where scan_en holds them still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz. The mesh and LLC links keep their budgets, the
# register port keeps 45% of its cycle and the scan chain ends get 40%.
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "llc_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and the strap are driven like the links
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# The chains are stitched by the flow, scan_en drives the clock gates' test
# enables, and test_mode bypasses the reset synchronizers; function mode
# holds both low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# The hardened bank, by the views that make bank-abstract writes
[[macro]]
name = "dir_bank"
lef = "build/bank_views/dir_bank.lef"
gds = "build/dir_bank/final.gds"
lib = { slow = "build/bank_views/dir_bank_slow.lib", typical = "build/bank_views/dir_bank_typical.lib", fast = "build/bank_views/dir_bank_fast.lib" }
