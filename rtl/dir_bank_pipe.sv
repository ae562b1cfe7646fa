// Bank pipeline control

module dir_bank_pipe (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [31:0] req_addr,
  input  logic [5:0]  req_core,
  input  logic [1:0]  req_opcode,
  input  logic [7:0]  req_txn,
  input  logic [1:0]  req_inject,
  output logic        req_credit,
  input  logic        tags_ready,

  output logic        slot_valid,
  output logic [31:0] slot_line,
  output logic [5:0]  slot_core,
  output logic [1:0]  slot_opcode,
  output logic [7:0]  slot_txn,

  input  logic        candidate_valid,
  input  logic        candidate_new,
  input  logic        candidate_clear,
  input  logic [4:0]  candidate_entry,
  input  logic [31:0] candidate_line,
  input  logic [5:0]  candidate_core,
  input  logic [1:0]  candidate_opcode,
  input  logic        candidate_same_set,
  input  logic        line_wait,
  output logic        lookup_start,

  output logic        stage_b_valid,
  output logic        stage_b_get,
  output logic [31:0] stage_b_line,
  output logic [4:0]  stage_b_entry,

  output logic        stage_c_valid,
  output logic        stage_c_update,
  output logic        stage_c_get,
  output logic        stage_c_put,
  output logic        stage_c_clear,
  output logic        stage_c_getm,
  output logic [4:0]  stage_c_entry,
  output logic [31:0] stage_c_line,
  output logic [5:0]  stage_c_core,
  output logic [1:0]  stage_c_inject,
  input  logic        stage_c_hit,
  input  logic        stage_c_hit_m,
  input  logic        stage_c_hold,
  input  logic        stage_c_back_inv,
  input  logic        stage_c_victim_m,
  input  logic        stage_c_error,
  input  logic [23:0] stage_c_victim_tag,
  input  logic [4:0]  free_entry,

  output logic        stage_d_valid,
  output logic [4:0]  stage_d_entry,
  output logic [5:0]  stage_d_core,
  output logic        sharer_replace,
  output logic        sharer_add,
  output logic        sharer_remove,
  input  logic [63:0] sharers,
  input  logic        sharers_listed,
  input  logic        sharers_others,

  output logic        stage_f_update,
  output logic [4:0]  stage_f_entry,
  output logic [7:0]  stage_f_set,
  output logic        stage_f_end,
  output logic        stage_f_clear,
  output logic        stage_f_fwd_wait,
  output logic        stage_f_cpl_wait,
  output logic        stage_f_back_inv,
  output logic [4:0]  stage_f_back_inv_entry,
  output logic        stage_f_inv,
  output logic [4:0]  stage_f_inv_entry,
  output logic [6:0]  stage_f_inv_count,

  output logic        grant_credit_ok,
  output logic        forward_credit_ok,
  input  logic        table_grant,
  input  logic        table_forward,
  input  logic [31:0] grant_line,
  input  logic [5:0]  grant_core,
  input  logic [7:0]  grant_txn,
  input  logic        grant_m,
  input  logic [31:0] forward_line,
  input  logic [5:0]  forward_core,
  input  logic [4:0]  forward_entry,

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
  input  logic        fwd_credit
);

  // Input slots, oldest first
  logic [3:0][31:0] slot_line_q;
  logic [3:0][5:0]  slot_core_q;
  logic [3:0][1:0]  slot_opcode_q;
  logic [3:0][7:0]  slot_txn_q;
  logic [3:0][1:0]  slot_inject_q;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [3:0]       slot_full;
  logic             pop;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        slot_clk;
    logic [31:0] line_q;
    logic [5:0]  core_q;
    logic [1:0]  opcode_q;
    logic [7:0]  txn_q;
    logic [1:0]  inject_q;

    assign slot_line_q[k] = line_q;
    assign slot_core_q[k] = core_q;
    assign slot_opcode_q[k] = opcode_q;
    assign slot_txn_q[k] = txn_q;
    assign slot_inject_q[k] = inject_q;

    dir_clock_gate u_slot_gate (
      .clk(core_clk),
      .enable(req_valid & (write_pointer == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_q <= req_addr;
      core_q <= req_core;
      opcode_q <= req_opcode;
      txn_q <= req_txn;
      inject_q <= req_inject;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(req_valid);
      read_pointer <= read_pointer + 2'(pop);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot_full
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slot_full[k] <= 1'b0;
      end else if (req_valid & (write_pointer == 2'(k))) begin
        slot_full[k] <= 1'b1;
      end else if (pop & (read_pointer == 2'(k))) begin
        slot_full[k] <= 1'b0;
      end
    end
  end

  assign slot_valid = slot_full[read_pointer];
  assign slot_line = slot_line_q[read_pointer];
  assign slot_core = slot_core_q[read_pointer];
  assign slot_opcode = slot_opcode_q[read_pointer];
  assign slot_txn = slot_txn_q[read_pointer];

  // Request credits: four after the tag clear, then one per slot freed
  logic [2:0] credits_returned;
  logic       initial_credit;

  assign initial_credit = tags_ready & ~credits_returned[2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_returned <= '0;
      req_credit <= 1'b0;
    end else begin
      credits_returned <= credits_returned + 3'(initial_credit);
      req_credit <= pop | initial_credit;
    end
  end

  // Output credits. A lookup reserves one credit of each link from its start
  // until stage D, and a flit holds its credit in the output register. The
  // counters take off only the flits that have left the output registers, and
  // the reservations are taken off where the counters are compared.
  logic [2:0] inv_credits;
  logic [2:0] gnt_credits;
  logic [2:0] fwd_credits;
  logic       inv_now;
  logic       gnt_now;
  logic       fwd_now;
  logic       credit_ok;
  logic [2:0] start_reserved;
  logic [2:0] table_reserved;
  logic       inv_credit_q;
  logic       gnt_credit_q;
  logic       fwd_credit_q;

  // A start needs stage C empty, so at most one of stages B and D holds a lookup
  assign start_reserved = 3'(stage_b_valid | stage_d_valid);
  assign table_reserved = 3'(stage_b_valid) + 3'(stage_c_valid);
  assign grant_credit_ok = gnt_credits > table_reserved + 3'(gnt_valid);
  assign forward_credit_ok = fwd_credits > table_reserved + 3'(fwd_valid);
  assign credit_ok = (inv_credits > start_reserved + 3'(inv_valid)) & (gnt_credits > start_reserved + 3'(gnt_valid) + 3'(table_grant)) & (fwd_credits > start_reserved + 3'(fwd_valid) + 3'(table_forward));

  // Register the credit pulses at the pins before counting them
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inv_credit_q <= 1'b0;
      gnt_credit_q <= 1'b0;
      fwd_credit_q <= 1'b0;
      inv_credits <= '0;
      gnt_credits <= '0;
      fwd_credits <= '0;
    end else begin
      inv_credit_q <= inv_credit;
      gnt_credit_q <= gnt_credit;
      fwd_credit_q <= fwd_credit;
      inv_credits <= inv_credits + 3'(inv_credit_q) - 3'(inv_valid);
      gnt_credits <= gnt_credits + 3'(gnt_credit_q) - 3'(gnt_valid);
      fwd_credits <= fwd_credits + 3'(fwd_credit_q) - 3'(fwd_valid);
    end
  end

  // Stage A: start when no tag write is due and the set differs from stage B
  assign lookup_start = candidate_valid & ~stage_c_valid & credit_ok & ~(stage_b_valid & candidate_same_set);
  assign pop = lookup_start & candidate_new;

  logic       stage_b_clk;
  logic [5:0] stage_b_core;
  logic [1:0] stage_b_opcode;
  logic       stage_b_clear;
  logic       stage_b_wait;
  logic [1:0] stage_b_inject;

  // Load stage B with every candidate; only a started one is marked valid
  dir_clock_gate u_stage_b_gate (
    .clk(core_clk),
    .enable(candidate_valid),
    .test_enable(scan_en),
    .gated_clk(stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    stage_b_line <= candidate_line;
    stage_b_core <= candidate_core;
    stage_b_opcode <= candidate_opcode;
    stage_b_entry <= candidate_entry;
    stage_b_clear <= candidate_clear;
    stage_b_wait <= line_wait;
    stage_b_inject <= candidate_new ? slot_inject_q[read_pointer] : 2'd0;
  end

  assign stage_b_get = stage_b_valid & ~stage_b_wait & ~stage_b_opcode[1];

  // Stage C
  logic       stage_c_clk;
  logic [1:0] stage_c_opcode;
  logic       stage_c_wait;
  logic       stage_c_clear_q;

  dir_clock_gate u_stage_c_gate (
    .clk(core_clk),
    .enable(stage_b_valid),
    .test_enable(scan_en),
    .gated_clk(stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    stage_c_line <= stage_b_line;
    stage_c_core <= stage_b_core;
    stage_c_opcode <= stage_b_opcode;
    stage_c_entry <= stage_b_entry;
    stage_c_clear_q <= stage_b_clear;
    stage_c_wait <= stage_b_wait;
    stage_c_inject <= stage_b_inject;
  end

  assign stage_c_update = stage_c_valid & ~stage_c_wait;
  assign stage_c_get = stage_c_update & ~stage_c_opcode[1];
  assign stage_c_put = stage_c_update & ~stage_c_clear_q & stage_c_opcode[1];
  assign stage_c_clear = stage_c_valid & stage_c_clear_q;
  assign stage_c_getm = stage_c_opcode[0];

  // Stage D
  logic        stage_d_clk;
  logic [31:0] stage_d_line;
  logic [1:0]  stage_d_opcode;
  logic        stage_d_request;
  logic        stage_d_hit;
  logic        stage_d_hit_m;
  logic        stage_d_back_inv;
  logic        stage_d_victim_m;
  logic        stage_d_error;
  logic [31:0] stage_d_inv_line;
  logic [4:0]  stage_d_inv_entry;
  logic        stage_d_clear;

  dir_clock_gate u_stage_d_gate (
    .clk(core_clk),
    .enable(stage_c_valid),
    .test_enable(scan_en),
    .gated_clk(stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    stage_d_line <= stage_c_line;
    stage_d_core <= stage_c_core;
    stage_d_opcode <= stage_c_opcode;
    stage_d_entry <= stage_c_entry;
    stage_d_request <= stage_c_put | stage_c_hold;
    stage_d_hit <= stage_c_hit;
    stage_d_hit_m <= stage_c_hit_m;
    stage_d_back_inv <= stage_c_back_inv;
    stage_d_victim_m <= stage_c_victim_m;
    stage_d_error <= stage_c_error;
    stage_d_inv_line <= stage_c_back_inv ? {stage_c_victim_tag, stage_c_line[7:0]} : stage_c_line;
    stage_d_inv_entry <= stage_c_back_inv ? free_entry : stage_c_entry;
    stage_d_clear <= stage_c_clear_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_d_valid <= 1'b0;
    end else begin
      stage_b_valid <= lookup_start;
      stage_c_valid <= stage_b_valid;
      stage_d_valid <= stage_c_valid;
    end
  end

  // Protocol actions of stage D
  logic        live;
  logic        error_grant;
  logic        get;
  logic        put;
  logic        hit_s;
  logic        upgrade;
  logic [63:0] mask;
  logic        mask_valid;
  logic        fwd_wait;
  logic        clear;
  logic        grant_end;
  logic [7:0][3:0] partial_count;
  logic [7:0][3:0] stage_f_partial_count;

  assign live = stage_d_valid & stage_d_request;
  assign error_grant = stage_d_valid & stage_d_error;
  assign get = live & ~stage_d_opcode[1];
  assign put = live & stage_d_opcode[1];
  assign hit_s = stage_d_hit & ~stage_d_hit_m;
  assign upgrade = get & stage_d_opcode[0] & hit_s;

  assign sharer_add = get & ~stage_d_opcode[0] & hit_s;
  assign sharer_replace = get & ~sharer_add;
  assign sharer_remove = put & stage_d_hit & (stage_d_opcode[0] == stage_d_hit_m);

  dir_multicast u_multicast (
    .sharers(sharers),
    .sharers_listed(sharers_listed),
    .sharers_others(sharers_others),
    .core(stage_d_core),
    .invalidate_all(live & stage_d_back_inv),
    .invalidate_owner(get & stage_d_hit_m),
    .invalidate_others(upgrade),
    .mask(mask),
    .mask_valid(mask_valid),
    .sent_mask(inv_mask),
    .partial_count(partial_count),
    .partial_count_q(stage_f_partial_count),
    .ack_count(stage_f_inv_count)
  );

  assign inv_now = mask_valid;
  assign fwd_now = get & (~stage_d_hit | (hit_s & ~(stage_d_opcode[0] & sharers_listed)) | (stage_d_hit_m & sharers_listed));
  assign fwd_wait = get & stage_d_hit_m & ~sharers_listed;
  assign gnt_now = put | error_grant | (upgrade & sharers_listed & ~mask_valid);

  // A put that empties the line keeps its entry for the tag clear
  assign clear = sharer_remove & ~sharers_others;
  assign grant_end = gnt_now & ~clear;

  // Results for the table, applied two cycles after stage D. The clear ends
  // there too, so at most one lookup ends per cycle.
  logic       stage_e_update;
  logic       stage_e_back_inv;
  logic [4:0] stage_e_entry;
  logic [7:0] stage_e_set;
  logic       stage_e_end;
  logic       stage_e_clear;
  logic       stage_e_fwd_wait;
  logic       stage_e_cpl_wait;
  logic [4:0] stage_e_back_inv_entry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_e_update <= 1'b0;
      stage_e_back_inv <= 1'b0;
      stage_f_update <= 1'b0;
      stage_f_back_inv <= 1'b0;
      stage_f_inv <= 1'b0;
    end else begin
      stage_e_update <= live | error_grant | (stage_d_valid & stage_d_clear);
      stage_e_back_inv <= live & stage_d_back_inv;
      stage_f_update <= stage_e_update;
      stage_f_back_inv <= stage_e_back_inv;
      stage_f_inv <= inv_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_e_entry <= stage_d_entry;
    stage_e_set <= stage_d_line[7:0];
    stage_e_end <= grant_end | stage_d_clear;
    stage_e_clear <= clear;
    stage_e_fwd_wait <= fwd_wait;
    stage_e_cpl_wait <= fwd_now;
    stage_e_back_inv_entry <= stage_d_inv_entry;
    stage_f_entry <= stage_e_entry;
    stage_f_set <= stage_e_set;
    stage_f_end <= stage_e_end;
    stage_f_clear <= stage_e_clear;
    stage_f_fwd_wait <= stage_e_fwd_wait;
    stage_f_cpl_wait <= stage_e_cpl_wait;
    stage_f_back_inv_entry <= stage_e_back_inv_entry;
    stage_f_inv_entry <= inv_entry;
    stage_f_partial_count <= partial_count;
  end

  // Output registers. The data gates open for every lookup that may send on
  // the link, because whether it does depends on the late sharer data.
  logic inv_clk;
  logic gnt_clk;
  logic fwd_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inv_valid <= 1'b0;
      gnt_valid <= 1'b0;
      fwd_valid <= 1'b0;
    end else begin
      inv_valid <= inv_now;
      gnt_valid <= gnt_now | table_grant;
      fwd_valid <= fwd_now | table_forward;
    end
  end

  dir_clock_gate u_inv_gate (
    .clk(core_clk),
    .enable(live),
    .test_enable(scan_en),
    .gated_clk(inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_mask <= mask;
    inv_addr <= stage_d_inv_line;
    inv_entry <= stage_d_inv_entry;
    inv_owner <= stage_d_back_inv ? stage_d_victim_m : stage_d_hit_m;
  end

  dir_clock_gate u_gnt_gate (
    .clk(core_clk),
    .enable(put | error_grant | upgrade | table_grant),
    .test_enable(scan_en),
    .gated_clk(gnt_clk)
  );

  always_ff @(posedge gnt_clk) begin
    gnt_addr <= grant_line;
    gnt_core <= grant_core;
    gnt_txn <= grant_txn;
    gnt_type <= stage_d_valid ? {put | error_grant, ~put} : {1'b0, grant_m};
  end

  dir_clock_gate u_fwd_gate (
    .clk(core_clk),
    .enable(get | table_forward),
    .test_enable(scan_en),
    .gated_clk(fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_addr <= stage_d_valid ? stage_d_line : forward_line;
    fwd_core <= stage_d_valid ? stage_d_core : forward_core;
    fwd_entry <= stage_d_valid ? stage_d_entry : forward_entry;
  end

endmodule
