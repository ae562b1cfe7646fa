// Directory bank

module dir_bank #(
  parameter int PENDING_ENTRIES = dir_pkg::PENDING_ENTRIES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        req_valid,
  input  logic [31:0] req_addr,
  input  logic [5:0]  req_core,
  input  logic [1:0]  req_opcode,
  input  logic [7:0]  req_txn,
  input  logic [1:0]  req_inject,
  output logic        req_credit,

  input  logic        ack_valid,
  input  logic [4:0]  ack_entry,
  input  logic [6:0]  ack_count,
  input  logic        cpl_valid,
  input  logic [4:0]  cpl_entry,

  output logic        inv_valid,
  output logic [63:0] inv_mask,
  output logic [31:0] inv_addr,
  output logic [4:0]  inv_entry,
  output logic        inv_owner,
  input  logic        inv_credit,

  output logic        gnt_valid,
  output logic [31:0] gnt_addr,
  output logic [5:0]  gnt_core,
  output logic [7:0]  gnt_txn,
  output logic [1:0]  gnt_type,
  input  logic        gnt_credit,

  output logic        fwd_valid,
  output logic [31:0] fwd_addr,
  output logic [5:0]  fwd_core,
  output logic [4:0]  fwd_entry,
  input  logic        fwd_credit,

  output logic        event_ecc_single,
  output logic        event_ecc_double,
  output logic [10:0] event_ecc_index,
  output logic        event_ready,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  // Scan chains are stitched in the netlist
  assign scan_out = 2'b00;

  logic        tags_ready;
  logic        slot_valid;
  logic [31:0] slot_line;
  logic [5:0]  slot_core;
  logic [1:0]  slot_opcode;
  logic [7:0]  slot_txn;
  logic        candidate_valid;
  logic        candidate_new;
  logic        candidate_clear;
  logic [4:0]  candidate_entry;
  logic [31:0] candidate_line;
  logic [5:0]  candidate_core;
  logic [1:0]  candidate_opcode;
  logic        line_wait;
  logic [7:0]  held_ways;
  logic        lookup_start;
  logic        stage_b_valid;
  logic        stage_b_get;
  logic [31:0] stage_b_line;
  logic [4:0]  stage_b_entry;
  logic        candidate_same_set;
  logic        stage_c_valid;
  logic        stage_c_update;
  logic        stage_c_get;
  logic        stage_c_put;
  logic        stage_c_clear;
  logic        stage_c_getm;
  logic [4:0]  stage_c_entry;
  logic [31:0] stage_c_line;
  logic [1:0]  stage_c_inject;
  logic        stage_c_hit;
  logic        stage_c_hit_m;
  logic        stage_c_hold;
  logic        stage_c_back_inv;
  logic        stage_c_victim_m;
  logic        stage_c_park_set;
  logic        stage_c_park_free;
  logic        stage_c_error;
  logic [2:0]  stage_c_way;
  logic [23:0] stage_c_victim_tag;
  logic        free_valid;
  logic [4:0]  free_entry;
  logic        stage_d_valid;
  logic [4:0]  stage_d_entry;
  logic [5:0]  stage_c_core;
  logic [5:0]  stage_d_core;
  logic        sharer_replace;
  logic        sharer_add;
  logic        sharer_remove;
  logic [63:0] sharers;
  logic        sharers_listed;
  logic        sharers_others;
  logic        stage_f_update;
  logic [4:0]  stage_f_entry;
  logic [7:0]  stage_f_set;
  logic        stage_f_end;
  logic        stage_f_clear;
  logic        stage_f_fwd_wait;
  logic        stage_f_cpl_wait;
  logic        stage_f_back_inv;
  logic [4:0]  stage_f_back_inv_entry;
  logic        stage_f_inv;
  logic [4:0]  stage_f_inv_entry;
  logic [6:0]  stage_f_inv_count;
  logic        grant_credit_ok;
  logic        forward_credit_ok;
  logic        table_grant;
  logic        table_forward;
  logic [31:0] grant_line;
  logic [5:0]  grant_core;
  logic [7:0]  grant_txn;
  logic        grant_m;
  logic [31:0] forward_line;
  logic [5:0]  forward_core;
  logic [4:0]  forward_entry;

  assign event_ready = tags_ready;

  dir_bank_pipe u_pipe (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_core(req_core),
    .req_opcode(req_opcode),
    .req_txn(req_txn),
    .req_inject(req_inject),
    .req_credit(req_credit),
    .tags_ready(tags_ready),
    .slot_valid(slot_valid),
    .slot_line(slot_line),
    .slot_core(slot_core),
    .slot_opcode(slot_opcode),
    .slot_txn(slot_txn),
    .candidate_valid(candidate_valid),
    .candidate_new(candidate_new),
    .candidate_clear(candidate_clear),
    .candidate_entry(candidate_entry),
    .candidate_line(candidate_line),
    .candidate_core(candidate_core),
    .candidate_opcode(candidate_opcode),
    .candidate_same_set(candidate_same_set),
    .line_wait(line_wait),
    .lookup_start(lookup_start),
    .stage_b_valid(stage_b_valid),
    .stage_b_get(stage_b_get),
    .stage_b_line(stage_b_line),
    .stage_b_entry(stage_b_entry),
    .stage_c_valid(stage_c_valid),
    .stage_c_update(stage_c_update),
    .stage_c_get(stage_c_get),
    .stage_c_put(stage_c_put),
    .stage_c_clear(stage_c_clear),
    .stage_c_getm(stage_c_getm),
    .stage_c_entry(stage_c_entry),
    .stage_c_line(stage_c_line),
    .stage_c_core(stage_c_core),
    .stage_c_inject(stage_c_inject),
    .stage_c_hit(stage_c_hit),
    .stage_c_hit_m(stage_c_hit_m),
    .stage_c_hold(stage_c_hold),
    .stage_c_back_inv(stage_c_back_inv),
    .stage_c_victim_m(stage_c_victim_m),
    .stage_c_error(stage_c_error),
    .stage_c_victim_tag(stage_c_victim_tag),
    .free_entry(free_entry),
    .stage_d_valid(stage_d_valid),
    .stage_d_entry(stage_d_entry),
    .stage_d_core(stage_d_core),
    .sharer_replace(sharer_replace),
    .sharer_add(sharer_add),
    .sharer_remove(sharer_remove),
    .sharers(sharers),
    .sharers_listed(sharers_listed),
    .sharers_others(sharers_others),
    .stage_f_update(stage_f_update),
    .stage_f_entry(stage_f_entry),
    .stage_f_set(stage_f_set),
    .stage_f_end(stage_f_end),
    .stage_f_clear(stage_f_clear),
    .stage_f_fwd_wait(stage_f_fwd_wait),
    .stage_f_cpl_wait(stage_f_cpl_wait),
    .stage_f_back_inv(stage_f_back_inv),
    .stage_f_back_inv_entry(stage_f_back_inv_entry),
    .stage_f_inv(stage_f_inv),
    .stage_f_inv_entry(stage_f_inv_entry),
    .stage_f_inv_count(stage_f_inv_count),
    .grant_credit_ok(grant_credit_ok),
    .forward_credit_ok(forward_credit_ok),
    .table_grant(table_grant),
    .table_forward(table_forward),
    .grant_line(grant_line),
    .grant_core(grant_core),
    .grant_txn(grant_txn),
    .grant_m(grant_m),
    .forward_line(forward_line),
    .forward_core(forward_core),
    .forward_entry(forward_entry),
    .inv_valid(inv_valid),
    .inv_mask(inv_mask),
    .inv_addr(inv_addr),
    .inv_entry(inv_entry),
    .inv_owner(inv_owner),
    .inv_credit(inv_credit),
    .gnt_valid(gnt_valid),
    .gnt_addr(gnt_addr),
    .gnt_core(gnt_core),
    .gnt_txn(gnt_txn),
    .gnt_type(gnt_type),
    .gnt_credit(gnt_credit),
    .fwd_valid(fwd_valid),
    .fwd_addr(fwd_addr),
    .fwd_core(fwd_core),
    .fwd_entry(fwd_entry),
    .fwd_credit(fwd_credit)
  );

  dir_pending_table #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_pending_table (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_line(slot_line),
    .slot_core(slot_core),
    .slot_opcode(slot_opcode),
    .slot_txn(slot_txn),
    .stage_b_get(stage_b_get),
    .stage_b_line(stage_b_line),
    .stage_b_entry(stage_b_entry),
    .candidate_valid(candidate_valid),
    .candidate_new(candidate_new),
    .candidate_clear(candidate_clear),
    .candidate_entry(candidate_entry),
    .candidate_line(candidate_line),
    .candidate_core(candidate_core),
    .candidate_opcode(candidate_opcode),
    .candidate_same_set(candidate_same_set),
    .lookup_start(lookup_start),
    .line_wait(line_wait),
    .held_ways(held_ways),
    .stage_c_update(stage_c_update),
    .stage_c_entry(stage_c_entry),
    .stage_c_set(stage_c_line[7:0]),
    .stage_c_park_set(stage_c_park_set),
    .stage_c_park_free(stage_c_park_free),
    .stage_c_back_inv(stage_c_back_inv),
    .stage_c_hold(stage_c_hold),
    .stage_c_way(stage_c_way),
    .stage_c_victim_tag(stage_c_victim_tag),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .stage_d_valid(stage_d_valid),
    .stage_d_entry(stage_d_entry),
    .stage_f_update(stage_f_update),
    .stage_f_entry(stage_f_entry),
    .stage_f_set(stage_f_set),
    .stage_f_end(stage_f_end),
    .stage_f_clear(stage_f_clear),
    .stage_f_fwd_wait(stage_f_fwd_wait),
    .stage_f_cpl_wait(stage_f_cpl_wait),
    .stage_f_back_inv(stage_f_back_inv),
    .stage_f_back_inv_entry(stage_f_back_inv_entry),
    .stage_f_inv(stage_f_inv),
    .stage_f_inv_entry(stage_f_inv_entry),
    .stage_f_inv_count(stage_f_inv_count),
    .ack_valid(ack_valid),
    .ack_entry(ack_entry),
    .ack_count(ack_count),
    .cpl_valid(cpl_valid),
    .cpl_entry(cpl_entry),
    .grant_credit_ok(grant_credit_ok),
    .forward_credit_ok(forward_credit_ok),
    .table_grant(table_grant),
    .table_forward(table_forward),
    .grant_line(grant_line),
    .grant_core(grant_core),
    .grant_txn(grant_txn),
    .grant_m(grant_m),
    .forward_line(forward_line),
    .forward_core(forward_core),
    .forward_entry(forward_entry)
  );

  dir_tag_array u_tag_array (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .lookup_start(lookup_start),
    .lookup_set(candidate_line[7:0]),
    .held_ways(held_ways),
    .stage_b_valid(stage_b_valid),
    .stage_b_get(stage_b_get),
    .stage_b_set(stage_b_line[7:0]),
    .stage_b_tag(stage_b_line[31:8]),
    .stage_c_valid(stage_c_valid),
    .stage_c_get(stage_c_get),
    .stage_c_put(stage_c_put),
    .stage_c_clear(stage_c_clear),
    .stage_c_getm(stage_c_getm),
    .stage_c_set(stage_c_line[7:0]),
    .stage_c_tag(stage_c_line[31:8]),
    .stage_c_inject(stage_c_inject),
    .free_valid(free_valid),
    .stage_c_hit(stage_c_hit),
    .stage_c_hit_m(stage_c_hit_m),
    .stage_c_hold(stage_c_hold),
    .stage_c_back_inv(stage_c_back_inv),
    .stage_c_victim_m(stage_c_victim_m),
    .stage_c_park_set(stage_c_park_set),
    .stage_c_park_free(stage_c_park_free),
    .stage_c_error(stage_c_error),
    .stage_c_way(stage_c_way),
    .stage_c_victim_tag(stage_c_victim_tag),
    .tags_ready(tags_ready),
    .event_ecc_single(event_ecc_single),
    .event_ecc_double(event_ecc_double),
    .event_ecc_index(event_ecc_index)
  );

  dir_sharer_array u_sharer_array (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .read(stage_c_hold),
    .read_way(stage_c_way),
    .read_set(stage_c_line[7:0]),
    .read_core(stage_c_core),
    .replace(sharer_replace),
    .add(sharer_add),
    .remove(sharer_remove),
    .sharers(sharers),
    .listed(sharers_listed),
    .others(sharers_others)
  );

endmodule
