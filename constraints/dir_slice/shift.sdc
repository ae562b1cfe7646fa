# dir_slice scan shift mode

# Clocks
# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Margins and design rules
source constraints/common/margins.tcl

# Test controls
# Hold the scan enable and test mode high, because this mode only shifts
# the chains, with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Mesh links
set mesh_inputs [get_ports {mesh_req_valid mesh_req_flit[*] mesh_ack_valid mesh_ack_flit[*] mesh_inv_credit mesh_gnt_credit}]
set mesh_outputs [get_ports {mesh_req_credit mesh_ack_credit mesh_inv_valid mesh_inv_flit[*] mesh_gnt_valid mesh_gnt_flit[*]}]
set_input_delay {*}$core -max 470 $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max 470 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# LLC link
set llc_inputs [get_ports {llc_fwd_credit llc_cpl_valid llc_cpl_flit[*]}]
set llc_outputs [get_ports {llc_fwd_valid llc_fwd_flit[*] llc_cpl_credit}]
set_input_delay {*}$core -max 530 $llc_inputs
set_input_delay {*}$core -min 0 $llc_inputs
set_output_delay {*}$core -max 530 $llc_outputs
set_output_delay {*}$core -min 0 $llc_outputs

# Register port
# The register port keeps its 45% share of the cfg_clk cycle.
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg -max 4500 $csr_inputs
set_input_delay {*}$cfg -min 0 $csr_inputs
set_output_delay {*}$cfg -max 4500 $csr_outputs
set_output_delay {*}$cfg -min 0 $csr_outputs

# Scan chains
# Chains 0 to 15 shift on core_clk and chain 16 on cfg_clk. The tester
# gives each end 40% of the shift cycle.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[16]}]

# Resets and strap
# The tester holds both resets released while the chains shift, as the scan
# flush does (make scan-flush-slice), so they are constants in this mode.
# In test mode they would reach the registers through the synchronizers'
# bypass and csr_ack through its gate; function mode times them.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]
# slice_id is a strap that holds still while core_rst_n is high, so it has
# no clock. It reaches one register on core_clk and the register port's read
# data. Bound its wires to one core_clk cycle and leave hold out.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]

# Clock crossings
# The register port crosses by a four-phase handshake whose data is held
# stable behind synchronized levels, so the crossing paths need no hold
# check and are bounded to one core_clk cycle, which keeps their skew below
# the synchronizers' latency.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
