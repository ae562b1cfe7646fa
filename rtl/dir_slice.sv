// Directory slice top level

module dir_slice (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [4:0]   slice_id,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out,

  // Mesh links
  input  logic         mesh_req_valid,
  input  logic [63:0]  mesh_req_flit,
  output logic         mesh_req_credit,
  input  logic         mesh_ack_valid,
  input  logic [31:0]  mesh_ack_flit,
  output logic         mesh_ack_credit,
  output logic         mesh_inv_valid,
  output logic [127:0] mesh_inv_flit,
  input  logic         mesh_inv_credit,
  output logic         mesh_gnt_valid,
  output logic [63:0]  mesh_gnt_flit,
  input  logic         mesh_gnt_credit,

  // LLC link
  output logic         llc_fwd_valid,
  output logic [63:0]  llc_fwd_flit,
  input  logic         llc_fwd_credit,
  input  logic         llc_cpl_valid,
  input  logic [31:0]  llc_cpl_flit,
  output logic         llc_cpl_credit,

  // Register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  // Report the banks' own default, since they take no override
  localparam int PENDING_ENTRIES = dir_pkg::PENDING_ENTRIES;

  logic       core_reset_n;
  logic [7:0] bank_reset_n;
  logic       cfg_reset_n;

  logic [7:0]  bank_req_valid;
  logic [31:0] bank_req_addr;
  logic [5:0]  bank_req_core;
  logic [1:0]  bank_req_opcode;
  logic [7:0]  bank_req_txn;
  logic [1:0]  bank_req_inject;
  logic [7:0]  bank_req_credit;
  logic [7:0]  bank_ack_valid;
  logic [4:0]  bank_ack_entry;
  logic [6:0]  bank_ack_count;
  logic [7:0]  bank_cpl_valid;
  logic [4:0]  bank_cpl_entry;

  logic [7:0]       bank_inv_valid;
  logic [7:0][63:0] bank_inv_mask;
  logic [7:0][31:0] bank_inv_addr;
  logic [7:0][4:0]  bank_inv_entry;
  logic [7:0]       bank_inv_owner;
  logic [7:0]       bank_inv_credit;
  logic [7:0]       bank_gnt_valid;
  logic [7:0][31:0] bank_gnt_addr;
  logic [7:0][5:0]  bank_gnt_core;
  logic [7:0][7:0]  bank_gnt_txn;
  logic [7:0][1:0]  bank_gnt_type;
  logic [7:0]       bank_gnt_credit;
  logic [7:0]       bank_fwd_valid;
  logic [7:0][31:0] bank_fwd_addr;
  logic [7:0][5:0]  bank_fwd_core;
  logic [7:0][4:0]  bank_fwd_entry;
  logic [7:0]       bank_fwd_credit;

  logic [7:0]       bank_ecc_single;
  logic [7:0]       bank_ecc_double;
  logic [7:0][10:0] bank_ecc_index;
  logic [7:0]       bank_ready;

  logic [7:0][1:0]  bank_scan_out;

  logic        reject_valid;
  logic [39:0] reject_addr;
  logic [5:0]  reject_core;
  logic [2:0]  reject_opcode;
  logic [7:0]  reject_txn;
  logic        reject_ready;

  logic       inject_armed;
  logic       inject_double;
  logic [2:0] inject_bank;
  logic       inject_taken;

  logic request_arrived;
  logic completion_error;

  logic [4:0] slice_number;

  // Chains 0 to 15 each run through one bank chain: chain 2b+c enters
  // bank b's chain c. The netlist stitches the top's own flops in front of
  // each bank chain and chain 16 through the register port's flops, so
  // scan_in[16] is read only there.
  assign scan_out = {1'b0, bank_scan_out};

  // Register the strap once for the core_clk logic, so that no path runs
  // from its pins through the request decode. It holds still while
  // core_rst_n is high, and the core reset lasts many cycles longer than
  // this register needs to settle.
  always_ff @(posedge core_clk) begin
    slice_number <= slice_id;
  end

  dir_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .bank_reset_n(bank_reset_n),
    .cfg_reset_n(cfg_reset_n)
  );

  dir_ingress u_ingress (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .slice_id(slice_number),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_flit(mesh_req_flit),
    .mesh_req_credit(mesh_req_credit),
    .mesh_ack_valid(mesh_ack_valid),
    .mesh_ack_flit(mesh_ack_flit),
    .mesh_ack_credit(mesh_ack_credit),
    .llc_cpl_valid(llc_cpl_valid),
    .llc_cpl_flit(llc_cpl_flit),
    .llc_cpl_credit(llc_cpl_credit),
    .bank_req_valid(bank_req_valid),
    .bank_req_addr(bank_req_addr),
    .bank_req_core(bank_req_core),
    .bank_req_opcode(bank_req_opcode),
    .bank_req_txn(bank_req_txn),
    .bank_req_inject(bank_req_inject),
    .bank_req_credit(bank_req_credit),
    .bank_ack_valid(bank_ack_valid),
    .bank_ack_entry(bank_ack_entry),
    .bank_ack_count(bank_ack_count),
    .bank_cpl_valid(bank_cpl_valid),
    .bank_cpl_entry(bank_cpl_entry),
    .reject_valid(reject_valid),
    .reject_addr(reject_addr),
    .reject_core(reject_core),
    .reject_opcode(reject_opcode),
    .reject_txn(reject_txn),
    .reject_ready(reject_ready),
    .inject_armed(inject_armed),
    .inject_double(inject_double),
    .inject_bank(inject_bank),
    .inject_taken(inject_taken),
    .request_arrived(request_arrived),
    .completion_error(completion_error)
  );

  dir_egress u_egress (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .bank_reset_n(bank_reset_n),
    .scan_en(scan_en),
    .slice_id(slice_number),
    .bank_inv_valid(bank_inv_valid),
    .bank_inv_mask(bank_inv_mask),
    .bank_inv_addr(bank_inv_addr),
    .bank_inv_entry(bank_inv_entry),
    .bank_inv_owner(bank_inv_owner),
    .bank_inv_credit(bank_inv_credit),
    .bank_gnt_valid(bank_gnt_valid),
    .bank_gnt_addr(bank_gnt_addr),
    .bank_gnt_core(bank_gnt_core),
    .bank_gnt_txn(bank_gnt_txn),
    .bank_gnt_type(bank_gnt_type),
    .bank_gnt_credit(bank_gnt_credit),
    .bank_fwd_valid(bank_fwd_valid),
    .bank_fwd_addr(bank_fwd_addr),
    .bank_fwd_core(bank_fwd_core),
    .bank_fwd_entry(bank_fwd_entry),
    .bank_fwd_credit(bank_fwd_credit),
    .reject_valid(reject_valid),
    .reject_addr(reject_addr),
    .reject_core(reject_core),
    .reject_txn(reject_txn),
    .reject_ready(reject_ready),
    .mesh_inv_valid(mesh_inv_valid),
    .mesh_inv_flit(mesh_inv_flit),
    .mesh_inv_credit(mesh_inv_credit),
    .mesh_gnt_valid(mesh_gnt_valid),
    .mesh_gnt_flit(mesh_gnt_flit),
    .mesh_gnt_credit(mesh_gnt_credit),
    .llc_fwd_valid(llc_fwd_valid),
    .llc_fwd_flit(llc_fwd_flit),
    .llc_fwd_credit(llc_fwd_credit)
  );

  dir_csr #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_csr (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request_arrived(request_arrived),
    .invalidation_sent(mesh_inv_valid),
    .grant_sent(mesh_gnt_valid),
    .forward_sent(llc_fwd_valid),
    .completion_error(completion_error),
    .reject_valid(reject_valid),
    .reject_addr(reject_addr),
    .reject_core(reject_core),
    .reject_opcode(reject_opcode),
    .bank_ecc_single(bank_ecc_single),
    .bank_ecc_double(bank_ecc_double),
    .bank_ecc_index(bank_ecc_index),
    .bank_ready(bank_ready),
    .inject_armed(inject_armed),
    .inject_double(inject_double),
    .inject_bank(inject_bank),
    .inject_taken(inject_taken)
  );

  // Banks
  dir_bank u_bank_0 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[0]),
    .req_valid(bank_req_valid[0]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[0]),
    .ack_valid(bank_ack_valid[0]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[0]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[0]),
    .inv_mask(bank_inv_mask[0]),
    .inv_addr(bank_inv_addr[0]),
    .inv_entry(bank_inv_entry[0]),
    .inv_owner(bank_inv_owner[0]),
    .inv_credit(bank_inv_credit[0]),
    .gnt_valid(bank_gnt_valid[0]),
    .gnt_addr(bank_gnt_addr[0]),
    .gnt_core(bank_gnt_core[0]),
    .gnt_txn(bank_gnt_txn[0]),
    .gnt_type(bank_gnt_type[0]),
    .gnt_credit(bank_gnt_credit[0]),
    .fwd_valid(bank_fwd_valid[0]),
    .fwd_addr(bank_fwd_addr[0]),
    .fwd_core(bank_fwd_core[0]),
    .fwd_entry(bank_fwd_entry[0]),
    .fwd_credit(bank_fwd_credit[0]),
    .event_ecc_single(bank_ecc_single[0]),
    .event_ecc_double(bank_ecc_double[0]),
    .event_ecc_index(bank_ecc_index[0]),
    .event_ready(bank_ready[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(bank_scan_out[0])
  );

  dir_bank u_bank_1 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[1]),
    .req_valid(bank_req_valid[1]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[1]),
    .ack_valid(bank_ack_valid[1]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[1]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[1]),
    .inv_mask(bank_inv_mask[1]),
    .inv_addr(bank_inv_addr[1]),
    .inv_entry(bank_inv_entry[1]),
    .inv_owner(bank_inv_owner[1]),
    .inv_credit(bank_inv_credit[1]),
    .gnt_valid(bank_gnt_valid[1]),
    .gnt_addr(bank_gnt_addr[1]),
    .gnt_core(bank_gnt_core[1]),
    .gnt_txn(bank_gnt_txn[1]),
    .gnt_type(bank_gnt_type[1]),
    .gnt_credit(bank_gnt_credit[1]),
    .fwd_valid(bank_fwd_valid[1]),
    .fwd_addr(bank_fwd_addr[1]),
    .fwd_core(bank_fwd_core[1]),
    .fwd_entry(bank_fwd_entry[1]),
    .fwd_credit(bank_fwd_credit[1]),
    .event_ecc_single(bank_ecc_single[1]),
    .event_ecc_double(bank_ecc_double[1]),
    .event_ecc_index(bank_ecc_index[1]),
    .event_ready(bank_ready[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(bank_scan_out[1])
  );

  dir_bank u_bank_2 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[2]),
    .req_valid(bank_req_valid[2]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[2]),
    .ack_valid(bank_ack_valid[2]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[2]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[2]),
    .inv_mask(bank_inv_mask[2]),
    .inv_addr(bank_inv_addr[2]),
    .inv_entry(bank_inv_entry[2]),
    .inv_owner(bank_inv_owner[2]),
    .inv_credit(bank_inv_credit[2]),
    .gnt_valid(bank_gnt_valid[2]),
    .gnt_addr(bank_gnt_addr[2]),
    .gnt_core(bank_gnt_core[2]),
    .gnt_txn(bank_gnt_txn[2]),
    .gnt_type(bank_gnt_type[2]),
    .gnt_credit(bank_gnt_credit[2]),
    .fwd_valid(bank_fwd_valid[2]),
    .fwd_addr(bank_fwd_addr[2]),
    .fwd_core(bank_fwd_core[2]),
    .fwd_entry(bank_fwd_entry[2]),
    .fwd_credit(bank_fwd_credit[2]),
    .event_ecc_single(bank_ecc_single[2]),
    .event_ecc_double(bank_ecc_double[2]),
    .event_ecc_index(bank_ecc_index[2]),
    .event_ready(bank_ready[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(bank_scan_out[2])
  );

  dir_bank u_bank_3 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[3]),
    .req_valid(bank_req_valid[3]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[3]),
    .ack_valid(bank_ack_valid[3]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[3]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[3]),
    .inv_mask(bank_inv_mask[3]),
    .inv_addr(bank_inv_addr[3]),
    .inv_entry(bank_inv_entry[3]),
    .inv_owner(bank_inv_owner[3]),
    .inv_credit(bank_inv_credit[3]),
    .gnt_valid(bank_gnt_valid[3]),
    .gnt_addr(bank_gnt_addr[3]),
    .gnt_core(bank_gnt_core[3]),
    .gnt_txn(bank_gnt_txn[3]),
    .gnt_type(bank_gnt_type[3]),
    .gnt_credit(bank_gnt_credit[3]),
    .fwd_valid(bank_fwd_valid[3]),
    .fwd_addr(bank_fwd_addr[3]),
    .fwd_core(bank_fwd_core[3]),
    .fwd_entry(bank_fwd_entry[3]),
    .fwd_credit(bank_fwd_credit[3]),
    .event_ecc_single(bank_ecc_single[3]),
    .event_ecc_double(bank_ecc_double[3]),
    .event_ecc_index(bank_ecc_index[3]),
    .event_ready(bank_ready[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(bank_scan_out[3])
  );

  dir_bank u_bank_4 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[4]),
    .req_valid(bank_req_valid[4]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[4]),
    .ack_valid(bank_ack_valid[4]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[4]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[4]),
    .inv_mask(bank_inv_mask[4]),
    .inv_addr(bank_inv_addr[4]),
    .inv_entry(bank_inv_entry[4]),
    .inv_owner(bank_inv_owner[4]),
    .inv_credit(bank_inv_credit[4]),
    .gnt_valid(bank_gnt_valid[4]),
    .gnt_addr(bank_gnt_addr[4]),
    .gnt_core(bank_gnt_core[4]),
    .gnt_txn(bank_gnt_txn[4]),
    .gnt_type(bank_gnt_type[4]),
    .gnt_credit(bank_gnt_credit[4]),
    .fwd_valid(bank_fwd_valid[4]),
    .fwd_addr(bank_fwd_addr[4]),
    .fwd_core(bank_fwd_core[4]),
    .fwd_entry(bank_fwd_entry[4]),
    .fwd_credit(bank_fwd_credit[4]),
    .event_ecc_single(bank_ecc_single[4]),
    .event_ecc_double(bank_ecc_double[4]),
    .event_ecc_index(bank_ecc_index[4]),
    .event_ready(bank_ready[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(bank_scan_out[4])
  );

  dir_bank u_bank_5 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[5]),
    .req_valid(bank_req_valid[5]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[5]),
    .ack_valid(bank_ack_valid[5]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[5]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[5]),
    .inv_mask(bank_inv_mask[5]),
    .inv_addr(bank_inv_addr[5]),
    .inv_entry(bank_inv_entry[5]),
    .inv_owner(bank_inv_owner[5]),
    .inv_credit(bank_inv_credit[5]),
    .gnt_valid(bank_gnt_valid[5]),
    .gnt_addr(bank_gnt_addr[5]),
    .gnt_core(bank_gnt_core[5]),
    .gnt_txn(bank_gnt_txn[5]),
    .gnt_type(bank_gnt_type[5]),
    .gnt_credit(bank_gnt_credit[5]),
    .fwd_valid(bank_fwd_valid[5]),
    .fwd_addr(bank_fwd_addr[5]),
    .fwd_core(bank_fwd_core[5]),
    .fwd_entry(bank_fwd_entry[5]),
    .fwd_credit(bank_fwd_credit[5]),
    .event_ecc_single(bank_ecc_single[5]),
    .event_ecc_double(bank_ecc_double[5]),
    .event_ecc_index(bank_ecc_index[5]),
    .event_ready(bank_ready[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(bank_scan_out[5])
  );

  dir_bank u_bank_6 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[6]),
    .req_valid(bank_req_valid[6]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[6]),
    .ack_valid(bank_ack_valid[6]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[6]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[6]),
    .inv_mask(bank_inv_mask[6]),
    .inv_addr(bank_inv_addr[6]),
    .inv_entry(bank_inv_entry[6]),
    .inv_owner(bank_inv_owner[6]),
    .inv_credit(bank_inv_credit[6]),
    .gnt_valid(bank_gnt_valid[6]),
    .gnt_addr(bank_gnt_addr[6]),
    .gnt_core(bank_gnt_core[6]),
    .gnt_txn(bank_gnt_txn[6]),
    .gnt_type(bank_gnt_type[6]),
    .gnt_credit(bank_gnt_credit[6]),
    .fwd_valid(bank_fwd_valid[6]),
    .fwd_addr(bank_fwd_addr[6]),
    .fwd_core(bank_fwd_core[6]),
    .fwd_entry(bank_fwd_entry[6]),
    .fwd_credit(bank_fwd_credit[6]),
    .event_ecc_single(bank_ecc_single[6]),
    .event_ecc_double(bank_ecc_double[6]),
    .event_ecc_index(bank_ecc_index[6]),
    .event_ready(bank_ready[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(bank_scan_out[6])
  );

  dir_bank u_bank_7 (
    .core_clk(core_clk),
    .core_rst_n(bank_reset_n[7]),
    .req_valid(bank_req_valid[7]),
    .req_addr(bank_req_addr),
    .req_core(bank_req_core),
    .req_opcode(bank_req_opcode),
    .req_txn(bank_req_txn),
    .req_inject(bank_req_inject),
    .req_credit(bank_req_credit[7]),
    .ack_valid(bank_ack_valid[7]),
    .ack_entry(bank_ack_entry),
    .ack_count(bank_ack_count),
    .cpl_valid(bank_cpl_valid[7]),
    .cpl_entry(bank_cpl_entry),
    .inv_valid(bank_inv_valid[7]),
    .inv_mask(bank_inv_mask[7]),
    .inv_addr(bank_inv_addr[7]),
    .inv_entry(bank_inv_entry[7]),
    .inv_owner(bank_inv_owner[7]),
    .inv_credit(bank_inv_credit[7]),
    .gnt_valid(bank_gnt_valid[7]),
    .gnt_addr(bank_gnt_addr[7]),
    .gnt_core(bank_gnt_core[7]),
    .gnt_txn(bank_gnt_txn[7]),
    .gnt_type(bank_gnt_type[7]),
    .gnt_credit(bank_gnt_credit[7]),
    .fwd_valid(bank_fwd_valid[7]),
    .fwd_addr(bank_fwd_addr[7]),
    .fwd_core(bank_fwd_core[7]),
    .fwd_entry(bank_fwd_entry[7]),
    .fwd_credit(bank_fwd_credit[7]),
    .event_ecc_single(bank_ecc_single[7]),
    .event_ecc_double(bank_ecc_double[7]),
    .event_ecc_index(bank_ecc_index[7]),
    .event_ready(bank_ready[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(bank_scan_out[7])
  );

endmodule
