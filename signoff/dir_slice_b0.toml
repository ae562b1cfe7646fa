include = "signoff/dir_slice.limits.toml"
name = "dir_slice-b0"
design = "designs/dir_slice.json"

# Folder of the B0 results, which make eco-bank and eco-slice write
[vars]
b0_build = "build"

# The B0 ECO changes no logic, so the synthesized netlist is A0's
[files]
synth = "build/dir_slice/synth.v"
odb = "$b0_build/dir_slice_b0/final.odb"
gds = "$b0_build/dir_slice_b0/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice/func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice/shift_b0.sdc"]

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
# holds both low. A bank's scan inputs come from a lockup latch in the final
# netlist and from scan_in in the RTL, and are held at 0 here: with scan_en
# low the bank reads them nowhere, which the bank's own equiv and rtl checks
# prove with its scan_in free.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and each bank chain is fed by the top's segment through a lockup latch; the RTL ties scan_out low and feeds the bank chains from scan_in"

# The B0 bank, by the views that make eco-bank writes, and its own B0
# sign-off run
[[macro]]
name = "dir_bank"
lef = "$b0_build/dir_bank_b0/views/dir_bank.lef"
gds = "$b0_build/dir_bank_b0/final.gds"
lib = { slow = "$b0_build/dir_bank_b0/views/dir_bank_slow.lib", typical = "$b0_build/dir_bank_b0/views/dir_bank_typical.lib", fast = "$b0_build/dir_bank_b0/views/dir_bank_fast.lib" }
report = "$b0_build/signoff/dir_bank_b0/report.json"

# Structure that the specification calls for (Interface of dir_slice, Flit
# formats and Register port)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the top's clock tree into a bank's, inserted by the flow's scan stitch"

[[allow]]
what = "constant_output"
names = [
  "mesh_inv_flit[113]", "mesh_inv_flit[114]", "mesh_inv_flit[115]",
  "mesh_inv_flit[116]", "mesh_inv_flit[117]", "mesh_inv_flit[118]",
  "mesh_inv_flit[119]", "mesh_inv_flit[120]", "mesh_inv_flit[121]",
  "mesh_inv_flit[122]", "mesh_inv_flit[123]", "mesh_inv_flit[124]",
  "mesh_inv_flit[125]", "mesh_inv_flit[126]", "mesh_inv_flit[127]",
  "mesh_gnt_flit[56]", "mesh_gnt_flit[57]", "mesh_gnt_flit[58]",
  "mesh_gnt_flit[59]", "mesh_gnt_flit[60]", "mesh_gnt_flit[61]",
  "mesh_gnt_flit[62]", "mesh_gnt_flit[63]", "llc_fwd_flit[54]",
  "llc_fwd_flit[55]", "llc_fwd_flit[56]", "llc_fwd_flit[57]",
  "llc_fwd_flit[58]", "llc_fwd_flit[59]", "llc_fwd_flit[60]",
  "llc_fwd_flit[61]", "llc_fwd_flit[62]", "llc_fwd_flit[63]"
]
reason = "reserved flit fields, sent as zero, and the opcode bits that the slice never sets: invalidation opcode 0 or 1, grant type 0 to 3, LLC forward opcode 0"

[[allow]]
what = "unread_input"
names = [
  "mesh_req_flit[57]", "mesh_req_flit[58]", "mesh_req_flit[59]",
  "mesh_req_flit[60]", "mesh_req_flit[61]", "mesh_req_flit[62]",
  "mesh_req_flit[63]", "mesh_ack_flit[15]", "mesh_ack_flit[16]",
  "mesh_ack_flit[17]", "mesh_ack_flit[18]", "mesh_ack_flit[19]",
  "mesh_ack_flit[20]", "mesh_ack_flit[21]", "mesh_ack_flit[22]",
  "mesh_ack_flit[23]", "mesh_ack_flit[24]", "mesh_ack_flit[25]",
  "mesh_ack_flit[26]", "mesh_ack_flit[27]", "mesh_ack_flit[28]",
  "mesh_ack_flit[29]", "mesh_ack_flit[30]", "mesh_ack_flit[31]",
  "llc_cpl_flit[11]", "llc_cpl_flit[12]", "llc_cpl_flit[13]",
  "llc_cpl_flit[14]", "llc_cpl_flit[15]", "llc_cpl_flit[16]",
  "llc_cpl_flit[17]", "llc_cpl_flit[18]", "llc_cpl_flit[19]",
  "llc_cpl_flit[20]", "llc_cpl_flit[21]", "llc_cpl_flit[22]",
  "llc_cpl_flit[23]", "llc_cpl_flit[24]", "llc_cpl_flit[25]",
  "llc_cpl_flit[26]", "llc_cpl_flit[27]", "llc_cpl_flit[28]",
  "llc_cpl_flit[29]", "llc_cpl_flit[30]", "llc_cpl_flit[31]", "csr_wdata[5]",
  "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]",
  "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
  "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
  "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
  "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
  "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
  "csr_wdata[30]"
]
reason = "reserved flit fields, ignored on input, and the write-data bits that no register field holds (the writable fields are bits 4 to 0 and 31)"

# Clock-domain crossings between cfg_clk and core_clk (dolomite-dir
# specification, Register port and Resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.q", "u_reset.u_core_sync.stage1"]
reason = "the core reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_sync.q", "u_reset.u_cfg_sync.stage1"]
reason = "the register port's reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level", "u_csr.ack_level", "u_csr.tags_ready", "u_reset.u_core_sync.q"]
reason = "the levels of the register port's four-phase handshake, the banks' tag-ready level and the core reset seen on cfg_clk, each through a two-stage dir_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_addr", "u_csr.hold_write", "u_csr.hold_clear", "u_csr.hold_inject"]
reason = "held on cfg_clk from the request until the acknowledge; core_clk reads them only while the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata"]
reason = "held on core_clk from the acknowledge until the next request; cfg_clk captures it only once the synchronized acknowledge level is high"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "a strap, held static while core_rst_n is high (Interface of dir_slice, Clocks and resets)"

# The B0 clock transition of 50 ps, in place of the kit's 60 ps at TT
[limits]
clock_slew_ps = 50

# The ECO starts from the routed A0 top and keeps its outline, pins, ports,
# logic, the banks' places and the clock tree. Its capped round adds no
# clock buffer. The cells that it resizes are legalized again, and those
# that move fail placement, whose row in signoff/pending counts them.
[frozen]
start = "build/dir_slice/results/asap7/dir_slice/repaired/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
