// Pending transaction table

module dir_pending_table #(
  parameter int ENTRIES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        slot_valid,
  input  logic [31:0] slot_line,
  input  logic [5:0]  slot_core,
  input  logic [1:0]  slot_opcode,
  input  logic [7:0]  slot_txn,
  input  logic        stage_b_get,
  input  logic [31:0] stage_b_line,
  input  logic [4:0]  stage_b_entry,

  output logic        candidate_valid,
  output logic        candidate_new,
  output logic        candidate_clear,
  output logic [4:0]  candidate_entry,
  output logic [31:0] candidate_line,
  output logic [5:0]  candidate_core,
  output logic [1:0]  candidate_opcode,
  output logic        candidate_same_set,
  input  logic        lookup_start,
  output logic        line_wait,
  output logic [7:0]  held_ways,

  input  logic        stage_c_update,
  input  logic [4:0]  stage_c_entry,
  input  logic [7:0]  stage_c_set,
  input  logic        stage_c_park_set,
  input  logic        stage_c_park_free,
  input  logic        stage_c_back_inv,
  input  logic        stage_c_hold,
  input  logic [2:0]  stage_c_way,
  input  logic [23:0] stage_c_victim_tag,
  output logic        free_valid,
  output logic [4:0]  free_entry,

  input  logic        stage_d_valid,
  input  logic [4:0]  stage_d_entry,

  input  logic        stage_f_update,
  input  logic [4:0]  stage_f_entry,
  input  logic [7:0]  stage_f_set,
  input  logic        stage_f_end,
  input  logic        stage_f_clear,
  input  logic        stage_f_fwd_wait,
  input  logic        stage_f_cpl_wait,
  input  logic        stage_f_back_inv,
  input  logic [4:0]  stage_f_back_inv_entry,
  input  logic        stage_f_inv,
  input  logic [4:0]  stage_f_inv_entry,
  input  logic [6:0]  stage_f_inv_count,

  input  logic        ack_valid,
  input  logic [4:0]  ack_entry,
  input  logic [6:0]  ack_count,
  input  logic        cpl_valid,
  input  logic [4:0]  cpl_entry,

  input  logic        grant_credit_ok,
  input  logic        forward_credit_ok,
  output logic        table_grant,
  output logic        table_forward,
  output logic [31:0] grant_line,
  output logic [5:0]  grant_core,
  output logic [7:0]  grant_txn,
  output logic        grant_m,
  output logic [31:0] forward_line,
  output logic [5:0]  forward_core,
  output logic [4:0]  forward_entry
);

  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] LOOKUP    = 3'd1;
  localparam logic [2:0] WAIT_LINE = 3'd2;
  localparam logic [2:0] PARK_SET  = 3'd3;
  localparam logic [2:0] PARK_FREE = 3'd4;
  localparam logic [2:0] READY     = 3'd5;
  localparam logic [2:0] CLEAR     = 3'd6;
  localparam logic [2:0] ACTIVE    = 3'd7;

  typedef logic [ENTRIES-1:0] entry_vector_t;

  // Each bit looks at all lower bits, to keep the tree shallow
  function automatic entry_vector_t lowest(input entry_vector_t request);
    for (int i = 0; i < ENTRIES; i++) begin
      lowest[i] = request[i] & ~|(request & ((entry_vector_t'(1) << i) - entry_vector_t'(1)));
    end
  endfunction

  function automatic logic [4:0] encode(input entry_vector_t select);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      encode = encode | ({5{select[i]}} & 5'(i));
    end
  endfunction

  function automatic entry_vector_t decode(input logic [4:0] index);
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = index == 5'(i);
    end
  endfunction

  // Flag three or more and two or more set bits, as a tree of pair counts
  function automatic logic [1:0] several(input entry_vector_t vector);
    logic [31:0] one_level;
    logic [31:0] two_level;
    logic [31:0] three_level;
    one_level = 32'(vector);
    two_level = '0;
    three_level = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        three_level[i] = three_level[2 * i] | three_level[2 * i + 1] | (two_level[2 * i] & one_level[2 * i + 1]) | (one_level[2 * i] & two_level[2 * i + 1]);
        two_level[i] = two_level[2 * i] | two_level[2 * i + 1] | (one_level[2 * i] & one_level[2 * i + 1]);
        one_level[i] = one_level[2 * i] | one_level[2 * i + 1];
      end
    end
    several = {three_level[0], two_level[0]};
  endfunction

  // Entry storage, one row per entry
  logic [ENTRIES-1:0][2:0]  phase;
  logic [ENTRIES-1:0][31:0] line;
  logic [ENTRIES-1:0][5:0]  core;
  logic [ENTRIES-1:0][7:0]  txn;
  logic [ENTRIES-1:0][1:0]  opcode;
  logic [ENTRIES-1:0][4:0]  predecessor;
  logic [ENTRIES-1:0][2:0]  way;
  logic [ENTRIES-1:0][6:0]  remaining;
  entry_vector_t            tail;
  entry_vector_t            holds;
  entry_vector_t            fwd_wait;
  entry_vector_t            cpl_wait;
  entry_vector_t            back_inv;

  entry_vector_t            valid_vector;
  entry_vector_t            free_vector;
  entry_vector_t            clear_vector;
  entry_vector_t            ready_vector;
  entry_vector_t            active_vector;
  entry_vector_t            zero_vector;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      valid_vector[i] = phase[i] != FREE;
      clear_vector[i] = phase[i] == CLEAR;
      ready_vector[i] = phase[i] == READY;
      active_vector[i] = phase[i] == ACTIVE;
      zero_vector[i] = remaining[i] == '0;
    end
  end

  assign free_vector = ~valid_vector;

  // Ends of entries in this cycle
  logic          pipe_end_valid;
  logic [4:0]    pipe_end_entry;
  logic [7:0]    pipe_end_set;
  entry_vector_t table_end_select;
  logic          table_end_valid;
  logic [7:0]    table_end_set;
  entry_vector_t ending;

  assign pipe_end_valid = stage_f_update & stage_f_end;
  assign pipe_end_entry = stage_f_entry;
  assign pipe_end_set = stage_f_set;
  assign ending = ({ENTRIES{pipe_end_valid}} & decode(pipe_end_entry)) | table_end_select;

  // Wake the waiters of an end in the next cycle. An entry that starts to
  // wait in the cycle of the end still sees it.
  entry_vector_t ended;
  logic          pipe_ended;
  logic [7:0]    pipe_ended_set;
  logic          table_ended;
  logic [7:0]    table_ended_set;
  logic          any_ended;
  logic [31:0]   ended_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ended <= '0;
      pipe_ended <= 1'b0;
      table_ended <= 1'b0;
    end else begin
      ended <= ending;
      pipe_ended <= pipe_end_valid;
      table_ended <= table_end_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pipe_ended_set <= pipe_end_set;
    table_ended_set <= table_end_set;
  end

  assign any_ended = |ended;
  assign ended_index = 32'(ended);

  // Ends during stages A and B of the lookup in stage C. An entry freed in
  // stage A may have gone to the back-invalidation of the lookup ahead, so
  // a lookup that parks for a free entry is woken at once after either.
  logic any_ended_q;
  logic ended_in_flight;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      any_ended_q <= 1'b0;
    end else begin
      any_ended_q <= any_ended;
    end
  end

  assign ended_in_flight = any_ended_q | any_ended;

  function automatic logic set_ended(input logic [7:0] set);
    set_ended = (pipe_ended & (pipe_ended_set == set)) | (table_ended & (table_ended_set == set));
  endfunction

  // Candidate for stage A
  entry_vector_t clear_select;
  entry_vector_t ready_select;
  entry_vector_t free_select;
  entry_vector_t replay_select;
  entry_vector_t candidate_select;
  logic          two_free;
  logic          three_free;
  logic          table_pending;
  logic          new_ok;

  assign clear_select = lowest(clear_vector);
  assign ready_select = lowest(ready_vector);
  assign free_select = lowest(free_vector);
  assign table_pending = |(clear_vector | ready_vector);
  assign replay_select = |clear_vector ? clear_select : ready_select;
  assign {three_free, two_free} = several(free_vector);

  // Start a new request only while two entries are free, or three while a
  // get is in stage B. The new request and the get ahead of it then each
  // find an entry for a back-invalidation in their stage C, and the last
  // free entry is only ever taken by a back-invalidation, which ends on its
  // acks alone. No lookup starts in a cycle in which stage C allocates.
  assign new_ok = slot_valid & two_free & (~stage_b_get | three_free);

  assign candidate_valid = table_pending | new_ok;
  assign candidate_new = ~table_pending;
  assign candidate_clear = |clear_vector;
  assign candidate_select = table_pending ? replay_select : free_select;
  assign candidate_entry = encode(candidate_select);
  assign free_valid = |free_vector;
  assign free_entry = encode(free_select);

  // The entry that a new request takes. Its fields load whether or not the
  // lookup starts, which keeps the start decision off these paths.
  entry_vector_t allocation_select;

  assign allocation_select = {ENTRIES{candidate_new & new_ok}} & free_select;

  logic [31:0] replay_line;
  logic [5:0]  replay_core;
  logic [1:0]  replay_opcode;

  always_comb begin
    replay_line = '0;
    replay_core = '0;
    replay_opcode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      replay_line = replay_line | ({32{replay_select[i]}} & line[i]);
      replay_core = replay_core | ({6{replay_select[i]}} & core[i]);
      replay_opcode = replay_opcode | ({2{replay_select[i]}} & opcode[i]);
    end
  end

  assign candidate_line = table_pending ? replay_line : slot_line;
  assign candidate_core = table_pending ? replay_core : slot_core;
  assign candidate_opcode = table_pending ? replay_opcode : slot_opcode;

  // Line compare of a new request
  entry_vector_t line_equal;
  entry_vector_t match;
  logic [4:0]    match_entry;
  logic          inherit_holds;
  logic [2:0]    inherit_way;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      line_equal[i] = valid_vector[i] & (line[i] == slot_line);
    end
  end

  assign match = line_equal & tail;
  assign line_wait = candidate_new & |match;
  assign match_entry = encode(match);

  always_comb begin
    inherit_holds = 1'b0;
    inherit_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      inherit_holds = inherit_holds | (match[i] & holds[i]);
      inherit_way = inherit_way | ({3{match[i]}} & way[i]);
    end
  end

  // Set and line compare with the lookup in stage B. No entry of its set is
  // allocated while it is in stages B and C, so the compare is made here.
  entry_vector_t stage_b_set_equal;
  entry_vector_t stage_b_line_equal;
  entry_vector_t stage_b_other;
  entry_vector_t held;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stage_b_set_equal[i] = valid_vector[i] & ~|((line[i] ^ stage_b_line) & 32'h0000_00ff);
      stage_b_line_equal[i] = stage_b_set_equal[i] & ~|((line[i] ^ stage_b_line) & 32'hffff_ff00);
    end
  end

  assign stage_b_other = ~decode(stage_b_entry);
  assign held = stage_b_set_equal & holds & stage_b_other;
  assign candidate_same_set = table_pending ? |(replay_select & stage_b_set_equal) : (slot_line[7:0] == stage_b_line[7:0]);

  always_comb begin
    held_ways = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      held_ways = held_ways | ({8{held[i]}} & (8'b1 << way[i]));
    end
  end

  // Entries of the same line, for the hold update in stage C
  entry_vector_t stage_c_same_line;

  always_ff @(posedge core_clk) begin
    stage_c_same_line <= stage_b_line_equal & stage_b_other;
  end

  // Acks and completions
  logic       ack_q_valid;
  logic [4:0] ack_q_entry;
  logic [6:0] ack_q_count;
  logic       cpl_q_valid;
  logic [4:0] cpl_q_entry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q_valid <= 1'b0;
      cpl_q_valid <= 1'b0;
    end else begin
      ack_q_valid <= ack_valid;
      cpl_q_valid <= cpl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_q_entry <= ack_entry;
    ack_q_count <= ack_count;
    cpl_q_entry <= cpl_entry;
  end

  entry_vector_t ack_select;
  entry_vector_t cpl_select;
  logic [6:0]    ack_remaining;
  logic [6:0]    ack_difference;

  assign ack_select = {ENTRIES{ack_q_valid}} & decode(ack_q_entry);
  assign cpl_select = {ENTRIES{cpl_q_valid}} & decode(cpl_q_entry);

  always_comb begin
    ack_remaining = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      ack_remaining = ack_remaining | ({7{ack_select[i]}} & remaining[i]);
    end
  end

  assign ack_difference = ack_remaining - ack_q_count;

  // Grants, reads to core and ends from the table
  entry_vector_t forward_ready;
  entry_vector_t grant_ready;
  entry_vector_t back_inv_done;
  entry_vector_t forward_select;
  entry_vector_t grant_select;
  logic          back_inv_end;

  assign forward_ready = active_vector & fwd_wait & zero_vector;
  assign grant_ready = active_vector & ~back_inv & ~fwd_wait & ~cpl_wait & zero_vector;
  assign back_inv_done = active_vector & back_inv & zero_vector;

  // The table uses the output links only in cycles without a lookup in stage D.
  // A grant goes ahead of the end of a back-invalidation, which needs no link.
  assign table_grant = ~stage_d_valid & grant_credit_ok & |grant_ready;
  assign back_inv_end = ~stage_d_valid & ~table_grant & |back_inv_done;
  assign table_end_select = ({ENTRIES{table_grant}} & lowest(grant_ready)) | ({ENTRIES{back_inv_end}} & lowest(back_inv_done));
  assign table_end_valid = table_grant | back_inv_end;

  assign table_forward = ~stage_d_valid & forward_credit_ok & |forward_ready;
  assign forward_select = {ENTRIES{table_forward}} & lowest(forward_ready);
  assign forward_entry = encode(forward_select);

  assign grant_select = stage_d_valid ? decode(stage_d_entry) : table_end_select;

  logic [1:0] grant_opcode;

  always_comb begin
    grant_line = '0;
    grant_core = '0;
    grant_txn = '0;
    grant_opcode = '0;
    forward_line = '0;
    forward_core = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      grant_line = grant_line | ({32{grant_select[i]}} & line[i]);
      grant_core = grant_core | ({6{grant_select[i]}} & core[i]);
      grant_txn = grant_txn | ({8{grant_select[i]}} & txn[i]);
      grant_opcode = grant_opcode | ({2{grant_select[i]}} & opcode[i]);
      forward_line = forward_line | ({32{forward_select[i]}} & line[i]);
      forward_core = forward_core | ({6{forward_select[i]}} & core[i]);
    end
  end

  assign grant_m = grant_opcode[0];
  assign table_end_set = grant_line[7:0];

  // Per-entry state
  entry_vector_t stage_c_select;
  entry_vector_t stage_f_select;
  entry_vector_t back_inv_select;
  entry_vector_t inv_select;
  entry_vector_t hold_update;

  assign stage_c_select = {ENTRIES{stage_c_update}} & decode(stage_c_entry);
  assign stage_f_select = {ENTRIES{stage_f_update}} & decode(stage_f_entry);
  assign back_inv_select = {ENTRIES{stage_f_back_inv}} & decode(stage_f_back_inv_entry);
  assign inv_select = {ENTRIES{stage_f_inv}} & decode(stage_f_inv_entry);
  assign hold_update = stage_c_select | ({ENTRIES{stage_c_update}} & stage_c_same_line);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        start_this;
    logic        allocate_new;
    logic        allocate_victim;
    logic        load_new;
    logic        predecessor_end;
    logic [2:0]  phase_next;
    logic        field_clk;
    logic [2:0]  phase_q;
    logic [31:0] line_q;
    logic [5:0]  core_q;
    logic [7:0]  txn_q;
    logic [1:0]  opcode_q;
    logic [4:0]  predecessor_q;
    logic [2:0]  way_q;
    logic [6:0]  remaining_q;
    logic        tail_q;
    logic        holds_q;
    logic        fwd_wait_q;
    logic        cpl_wait_q;
    logic        back_inv_q;

    assign phase[i] = phase_q;
    assign line[i] = line_q;
    assign core[i] = core_q;
    assign txn[i] = txn_q;
    assign opcode[i] = opcode_q;
    assign predecessor[i] = predecessor_q;
    assign way[i] = way_q;
    assign remaining[i] = remaining_q;
    assign tail[i] = tail_q;
    assign holds[i] = holds_q;
    assign fwd_wait[i] = fwd_wait_q;
    assign cpl_wait[i] = cpl_wait_q;
    assign back_inv[i] = back_inv_q;

    assign start_this = lookup_start & candidate_select[i];
    assign allocate_new = start_this & candidate_new;
    assign allocate_victim = stage_c_back_inv & free_select[i];
    assign load_new = allocation_select[i] | allocate_victim;
    assign predecessor_end = ended_index[predecessor[i]];

    always_comb begin
      phase_next = phase[i];
      case (phase[i])
        FREE: begin
          if (allocate_new | allocate_victim) begin
            phase_next = LOOKUP;
          end
          if (allocate_new & line_wait) begin
            phase_next = WAIT_LINE;
          end
        end
        WAIT_LINE: begin
          if (predecessor_end) begin
            phase_next = READY;
          end
        end
        PARK_SET: begin
          if (set_ended(line[i][7:0])) begin
            phase_next = READY;
          end
        end
        PARK_FREE: begin
          if (any_ended) begin
            phase_next = READY;
          end
        end
        READY, CLEAR: begin
          if (start_this) begin
            phase_next = LOOKUP;
          end
        end
        LOOKUP: begin
          if (stage_c_select[i] & stage_c_park_set) begin
            phase_next = set_ended(stage_c_set) ? READY : PARK_SET;
          end
          if (stage_c_select[i] & stage_c_park_free) begin
            phase_next = ended_in_flight ? READY : PARK_FREE;
          end
          if (stage_f_select[i]) begin
            phase_next = stage_f_end ? FREE : (stage_f_clear ? CLEAR : ACTIVE);
          end
          if (back_inv_select[i]) begin
            phase_next = ACTIVE;
          end
        end
        ACTIVE: begin
          if (table_end_select[i]) begin
            phase_next = FREE;
          end
        end
      endcase
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        phase_q <= FREE;
      end else begin
        phase_q <= phase_next;
      end
    end

    // Load the request fields only at allocation
    dir_clock_gate u_field_gate (
      .clk(core_clk),
      .enable(load_new),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      line_q <= allocate_victim ? {stage_c_victim_tag, stage_c_set} : slot_line;
      core_q <= slot_core;
      txn_q <= slot_txn;
      opcode_q <= slot_opcode;
      predecessor_q <= match_entry;
    end

    always_ff @(posedge core_clk) begin
      if (load_new) begin
        tail_q <= 1'b1;
      end else if (lookup_start & line_wait & match[i]) begin
        tail_q <= 1'b0;
      end
    end

    // A waiter takes over the way of its line, so that no victim choice evicts it
    always_ff @(posedge core_clk) begin
      if (allocate_victim) begin
        holds_q <= 1'b1;
        way_q <= stage_c_way;
      end else if (allocation_select[i]) begin
        holds_q <= inherit_holds;
        way_q <= inherit_way;
      end else if (hold_update[i]) begin
        holds_q <= stage_c_hold;
        way_q <= stage_c_way;
      end
    end

    always_ff @(posedge core_clk) begin
      if (stage_f_select[i] | back_inv_select[i]) begin
        remaining_q <= inv_select[i] ? stage_f_inv_count : '0;
      end else if (ack_select[i]) begin
        remaining_q <= ack_difference;
      end
    end

    always_ff @(posedge core_clk) begin
      if (stage_f_select[i]) begin
        fwd_wait_q <= stage_f_fwd_wait;
        cpl_wait_q <= stage_f_cpl_wait;
        back_inv_q <= 1'b0;
      end else if (back_inv_select[i]) begin
        fwd_wait_q <= 1'b0;
        back_inv_q <= 1'b1;
      end else begin
        if (forward_select[i]) begin
          fwd_wait_q <= 1'b0;
          cpl_wait_q <= 1'b1;
        end
        if (cpl_select[i]) begin
          cpl_wait_q <= 1'b0;
        end
      end
    end
  end

endmodule
