include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/synth.v"
odb = "build/dir_bank/final.odb"
gds = "build/dir_bank/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank/shift.sdc"]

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
