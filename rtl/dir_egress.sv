// Bank output queues and link arbiters

module dir_egress (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic [7:0]       bank_reset_n,
  input  logic             scan_en,
  input  logic [4:0]       slice_id,

  // Bank outputs
  input  logic [7:0]       bank_inv_valid,
  input  logic [7:0][63:0] bank_inv_mask,
  input  logic [7:0][31:0] bank_inv_addr,
  input  logic [7:0][4:0]  bank_inv_entry,
  input  logic [7:0]       bank_inv_owner,
  output logic [7:0]       bank_inv_credit,
  input  logic [7:0]       bank_gnt_valid,
  input  logic [7:0][31:0] bank_gnt_addr,
  input  logic [7:0][5:0]  bank_gnt_core,
  input  logic [7:0][7:0]  bank_gnt_txn,
  input  logic [7:0][1:0]  bank_gnt_type,
  output logic [7:0]       bank_gnt_credit,
  input  logic [7:0]       bank_fwd_valid,
  input  logic [7:0][31:0] bank_fwd_addr,
  input  logic [7:0][5:0]  bank_fwd_core,
  input  logic [7:0][4:0]  bank_fwd_entry,
  output logic [7:0]       bank_fwd_credit,

  // Rejected requests
  input  logic             reject_valid,
  input  logic [39:0]      reject_addr,
  input  logic [5:0]       reject_core,
  input  logic [7:0]       reject_txn,
  output logic             reject_ready,

  // Output links
  output logic             mesh_inv_valid,
  output logic [127:0]     mesh_inv_flit,
  input  logic             mesh_inv_credit,
  output logic             mesh_gnt_valid,
  output logic [63:0]      mesh_gnt_flit,
  input  logic             mesh_gnt_credit,
  output logic             llc_fwd_valid,
  output logic [63:0]      llc_fwd_flit,
  input  logic             llc_fwd_credit
);

  localparam int INV = 0;
  localparam int GNT = 1;
  localparam int FWD = 2;

  // Queue entries: {owner, entry, addr, mask}, {type, txn, core, addr} and
  // {entry, core, addr}
  localparam int INV_BITS = 102;
  localparam int GNT_BITS = 48;
  localparam int FWD_BITS = 43;

  logic [2:0][7:0]      queue_push;
  logic [2:0][7:0]      queue_pop;
  logic [2:0][7:0]      queue_pending_next;
  logic [2:0][7:0][1:0] queue_tail;
  logic [2:0][7:0][1:0] queue_head_next;
  logic [2:0][7:0]      queue_credit;
  logic [7:0]           credit_start;

  logic [31:0][INV_BITS-1:0] inv_term;
  logic [31:0][GNT_BITS-1:0] gnt_term;
  logic [31:0][FWD_BITS-1:0] fwd_term;
  logic [7:0][2:0]           inv_code;
  logic [7:0][2:0]           gnt_code;
  logic [7:0][2:0]           fwd_code;
  logic [INV_BITS-1:0]       inv_head;
  logic [GNT_BITS-1:0]       gnt_head;
  logic [FWD_BITS-1:0]       fwd_head;
  logic [2:0]                inv_bank;
  logic [2:0]                gnt_bank;
  logic [2:0]                fwd_bank;

  logic [1:0]       reject_tail;
  logic [1:0]       reject_head;
  logic [1:0]       reject_tail_next;
  logic [1:0]       reject_head_next;
  logic             reject_pending_next;
  logic             reject_select;
  logic [1:0][53:0] reject_entry;

  logic        inv_credit_in;
  logic [4:0]  inv_credits;
  logic [4:0]  inv_credits_next;
  logic [7:0]  inv_request_next;
  logic [7:0]  inv_priority;
  logic [7:0]  inv_priority_next;
  logic [7:0]  inv_masked_next;
  logic [7:0]  inv_candidates_next;
  logic [7:0]  inv_grant_next;
  logic [7:0]  inv_grant;
  logic [31:0] inv_select;
  logic        inv_send;
  logic [112:0] inv_data;
  logic [112:0] inv_flit;

  logic        gnt_credit_in;
  logic [4:0]  gnt_credits;
  logic [4:0]  gnt_credits_next;
  logic [8:0]  gnt_request_next;
  logic [8:0]  gnt_priority;
  logic [8:0]  gnt_priority_next;
  logic [8:0]  gnt_masked_next;
  logic [8:0]  gnt_candidates_next;
  logic [8:0]  gnt_grant_next;
  logic [8:0]  gnt_grant;
  logic [31:0] gnt_select;
  logic        gnt_send;
  logic [55:0] gnt_data;
  logic [55:0] gnt_flit;

  logic        fwd_credit_in;
  logic [4:0]  fwd_credits;
  logic [4:0]  fwd_credits_next;
  logic [7:0]  fwd_request_next;
  logic [7:0]  fwd_priority;
  logic [7:0]  fwd_priority_next;
  logic [7:0]  fwd_masked_next;
  logic [7:0]  fwd_candidates_next;
  logic [7:0]  fwd_grant_next;
  logic [7:0]  fwd_grant;
  logic [31:0] fwd_select;
  logic        fwd_send;
  logic [53:0] fwd_data;
  logic [53:0] fwd_flit;

  assign queue_push[INV] = bank_inv_valid;
  assign queue_push[GNT] = bank_gnt_valid;
  assign queue_push[FWD] = bank_fwd_valid;
  assign queue_pop[INV] = inv_grant;
  assign queue_pop[GNT] = gnt_grant[7:0];
  assign queue_pop[FWD] = fwd_grant;

  assign bank_inv_credit = queue_credit[INV];
  assign bank_gnt_credit = queue_credit[GNT];
  assign bank_fwd_credit = queue_credit[FWD];

  // Per-bank queues, reset together with their bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] credit_delay;

    // Hold credits back for 8 cycles after the bank's reset
    assign credit_start[b] = &credit_delay;

    always_ff @(posedge core_clk) begin
      if (!bank_reset_n[b]) begin
        credit_delay <= 3'd0;
      end else if (!credit_start[b]) begin
        credit_delay <= credit_delay + 3'd1;
      end
    end

    // Queue pointers and credit return. The arbiters read the pointers'
    // next state, a cycle ahead of the queue.
    for (genvar l = 0; l < 3; l++) begin : g_link
      logic [2:0] tail;
      logic [2:0] head;
      logic [2:0] head_next;
      logic [2:0] owed;
      logic       pulse;
      logic       credit;

      assign pulse = credit_start[b] && (owed != 3'd0 || queue_pop[l][b]);

      always_ff @(posedge core_clk) begin
        if (!bank_reset_n[b]) begin
          tail <= 3'd0;
          head <= 3'd0;
          owed <= 3'd4;
        end else begin
          if (queue_push[l][b]) begin
            tail <= tail + 3'd1;
          end
          head <= head_next;
          owed <= owed + {2'd0, queue_pop[l][b]} - {2'd0, pulse};
        end
      end

      // The delay counter holds the pulse low in reset, so the credit
      // register needs no reset of its own.
      always_ff @(posedge core_clk) begin
        credit <= pulse;
      end

      // A queue holds at most its four entries, so a push always leaves it
      // pending. The bank's valid, which arrives late from up to 600 um
      // away, then passes one gate on its way into the arbiter.
      assign head_next = head + {2'd0, queue_pop[l][b]};
      assign queue_pending_next[l][b] = bank_reset_n[b] && (queue_push[l][b] || tail != head_next);
      assign queue_tail[l][b] = tail[1:0];
      assign queue_head_next[l][b] = head_next[1:0];
      assign queue_credit[l][b] = credit;
    end

    // Queue entries, loaded through clock gates
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic inv_clk;
      logic gnt_clk;
      logic fwd_clk;
      logic [INV_BITS-1:0] inv_entry;
      logic [GNT_BITS-1:0] gnt_entry;
      logic [FWD_BITS-1:0] fwd_entry;

      dir_clock_gate u_inv_gate (
        .clk(core_clk),
        .enable(bank_inv_valid[b] && queue_tail[INV][b] == 2'(e)),
        .test_enable(scan_en),
        .gated_clk(inv_clk)
      );

      dir_clock_gate u_gnt_gate (
        .clk(core_clk),
        .enable(bank_gnt_valid[b] && queue_tail[GNT][b] == 2'(e)),
        .test_enable(scan_en),
        .gated_clk(gnt_clk)
      );

      dir_clock_gate u_fwd_gate (
        .clk(core_clk),
        .enable(bank_fwd_valid[b] && queue_tail[FWD][b] == 2'(e)),
        .test_enable(scan_en),
        .gated_clk(fwd_clk)
      );

      always_ff @(posedge inv_clk) begin
        inv_entry <= {bank_inv_owner[b], bank_inv_entry[b], bank_inv_addr[b], bank_inv_mask[b]};
      end

      always_ff @(posedge gnt_clk) begin
        gnt_entry <= {bank_gnt_type[b], bank_gnt_txn[b], bank_gnt_core[b], bank_gnt_addr[b]};
      end

      always_ff @(posedge fwd_clk) begin
        fwd_entry <= {bank_fwd_entry[b], bank_fwd_core[b], bank_fwd_addr[b]};
      end

      // Gate each entry with its registered select
      assign inv_term[4 * b + e] = {INV_BITS{inv_select[4 * b + e]}} & inv_entry;
      assign gnt_term[4 * b + e] = {GNT_BITS{gnt_select[4 * b + e]}} & gnt_entry;
      assign fwd_term[4 * b + e] = {FWD_BITS{fwd_select[4 * b + e]}} & fwd_entry;

      // Select the entry that the next grant takes: its queue is granted
      // and its head pointer will stand on it
      always_ff @(posedge core_clk) begin
        inv_select[4 * b + e] <= inv_grant_next[b] && queue_head_next[INV][b] == 2'(e);
        gnt_select[4 * b + e] <= gnt_grant_next[b] && queue_head_next[GNT][b] == 2'(e);
        fwd_select[4 * b + e] <= fwd_grant_next[b] && queue_head_next[FWD][b] == 2'(e);
      end
    end

    assign inv_code[b] = {3{inv_grant[b]}} & 3'(b);
    assign gnt_code[b] = {3{gnt_grant[b]}} & 3'(b);
    assign fwd_code[b] = {3{fwd_grant[b]}} & 3'(b);
  end

  // Reject queue, two entries
  assign reject_tail_next = reject_tail + {1'd0, reject_valid};
  assign reject_head_next = reject_head + {1'd0, gnt_grant[8]};
  assign reject_pending_next = core_reset_n && reject_tail_next != reject_head_next;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reject_tail <= 2'd0;
      reject_head <= 2'd0;
    end else begin
      reject_tail <= reject_tail_next;
      reject_head <= reject_head_next;
    end
  end

  // The entry that the next grant of the reject queue takes
  always_ff @(posedge core_clk) begin
    reject_select <= reject_head_next[0];
  end
  assign reject_ready = reject_tail != {!reject_head[1], reject_head[0]};

  for (genvar e = 0; e < 2; e++) begin : g_reject
    logic        reject_clk;
    logic [53:0] entry;

    dir_clock_gate u_gate (
      .clk(core_clk),
      .enable(reject_valid && reject_tail[0] == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(reject_clk)
    );

    always_ff @(posedge reject_clk) begin
      entry <= {reject_txn, reject_core, reject_addr};
    end

    assign reject_entry[e] = entry;
  end

  // Output credit counters
  assign inv_credits_next = inv_credits + {4'd0, inv_credit_in} - {4'd0, inv_send};
  assign gnt_credits_next = gnt_credits + {4'd0, gnt_credit_in} - {4'd0, gnt_send};
  assign fwd_credits_next = fwd_credits + {4'd0, fwd_credit_in} - {4'd0, fwd_send};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      inv_credit_in <= 1'b0;
      gnt_credit_in <= 1'b0;
      fwd_credit_in <= 1'b0;
      inv_credits <= 5'd0;
      gnt_credits <= 5'd0;
      fwd_credits <= 5'd0;
    end else begin
      inv_credit_in <= mesh_inv_credit;
      gnt_credit_in <= mesh_gnt_credit;
      fwd_credit_in <= llc_fwd_credit;
      inv_credits <= inv_credits_next;
      gnt_credits <= gnt_credits_next;
      fwd_credits <= fwd_credits_next;
    end
  end

  // Round robin over the queues that have a flit and a link credit. Each
  // arbiter works on the next state of the queues, credits and priority, so
  // that its grant comes from a register in the cycle that it serves. The
  // core reset clears the credits, which holds the requests low.
  assign inv_request_next = queue_pending_next[INV] & {8{core_reset_n && inv_credits_next != 5'd0}};
  assign inv_masked_next = inv_request_next & inv_priority_next;
  assign inv_candidates_next = inv_masked_next != 8'd0 ? inv_masked_next : inv_request_next;
  assign inv_grant_next = inv_candidates_next & (~inv_candidates_next + 8'd1);
  assign inv_send = inv_grant != 8'd0;

  assign gnt_request_next = {reject_pending_next, queue_pending_next[GNT]} & {9{core_reset_n && gnt_credits_next != 5'd0}};
  assign gnt_masked_next = gnt_request_next & gnt_priority_next;
  assign gnt_candidates_next = gnt_masked_next != 9'd0 ? gnt_masked_next : gnt_request_next;
  assign gnt_grant_next = gnt_candidates_next & (~gnt_candidates_next + 9'd1);
  assign gnt_send = gnt_grant != 9'd0;

  assign fwd_request_next = queue_pending_next[FWD] & {8{core_reset_n && fwd_credits_next != 5'd0}};
  assign fwd_masked_next = fwd_request_next & fwd_priority_next;
  assign fwd_candidates_next = fwd_masked_next != 8'd0 ? fwd_masked_next : fwd_request_next;
  assign fwd_grant_next = fwd_candidates_next & (~fwd_candidates_next + 8'd1);
  assign fwd_send = fwd_grant != 8'd0;

  // The grants need no reset: in reset their next state is zero
  always_ff @(posedge core_clk) begin
    inv_grant <= inv_grant_next;
    gnt_grant <= gnt_grant_next;
    fwd_grant <= fwd_grant_next;
  end

  // Give priority to the queues above the last one served
  assign inv_priority_next = inv_send ? ~(inv_grant | (inv_grant - 8'd1)) : inv_priority;
  assign gnt_priority_next = gnt_send ? ~(gnt_grant | (gnt_grant - 9'd1)) : gnt_priority;
  assign fwd_priority_next = fwd_send ? ~(fwd_grant | (fwd_grant - 8'd1)) : fwd_priority;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      inv_priority <= 8'hff;
      gnt_priority <= 9'h1ff;
      fwd_priority <= 8'hff;
    end else begin
      inv_priority <= inv_priority_next;
      gnt_priority <= gnt_priority_next;
      fwd_priority <= fwd_priority_next;
    end
  end

  // Take the selected head of each link in one AND-OR level
  always_comb begin
    inv_head = '0;
    gnt_head = '0;
    fwd_head = '0;
    for (int i = 0; i < 32; i++) begin
      inv_head = inv_head | inv_term[i];
      gnt_head = gnt_head | gnt_term[i];
      fwd_head = fwd_head | fwd_term[i];
    end
  end

  always_comb begin
    inv_bank = 3'd0;
    gnt_bank = 3'd0;
    fwd_bank = 3'd0;
    for (int b = 0; b < 8; b++) begin
      inv_bank = inv_bank | inv_code[b];
      gnt_bank = gnt_bank | gnt_code[b];
      fwd_bank = fwd_bank | fwd_code[b];
    end
  end

  // Assemble the flits with the bank and slice bits
  assign inv_data = {inv_head[101], inv_bank, inv_head[100:64], inv_bank, slice_id, inv_head[63:0]};
  assign gnt_data = gnt_grant[8] ? {2'd3, reject_entry[reject_select]} : {gnt_head[47:32], gnt_head[31:0], gnt_bank, slice_id};
  assign fwd_data = {fwd_bank, fwd_head[42:32], fwd_head[31:0], fwd_bank, slice_id};

  // Flit registers at the pins
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mesh_inv_valid <= 1'b0;
      mesh_gnt_valid <= 1'b0;
      llc_fwd_valid <= 1'b0;
    end else begin
      mesh_inv_valid <= inv_send;
      mesh_gnt_valid <= gnt_send;
      llc_fwd_valid <= fwd_send;
    end
  end

  always_ff @(posedge core_clk) begin
    inv_flit <= inv_data;
    gnt_flit <= gnt_data;
    fwd_flit <= fwd_data;
  end

  // Opcodes and reserved bits are zero
  assign mesh_inv_flit = {15'd0, inv_flit};
  assign mesh_gnt_flit = {8'd0, gnt_flit};
  assign llc_fwd_flit = {10'd0, fwd_flit};

endmodule
