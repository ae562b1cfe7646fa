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
  logic [2:0][7:0]      queue_pending;
  logic [2:0][7:0][1:0] queue_tail;
  logic [2:0][7:0][1:0] queue_head;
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
  logic             reject_pending;
  logic [1:0][53:0] reject_entry;

  logic         inv_credit_in;
  logic [4:0]   inv_credits;
  logic [7:0]   inv_request;
  logic [7:0]   inv_priority;
  logic [7:0]   inv_masked;
  logic [7:0]   inv_candidates;
  logic [7:0]   inv_grant;
  logic         inv_send;
  logic [112:0] inv_data;
  logic [112:0] inv_flit;

  logic        gnt_credit_in;
  logic [4:0]  gnt_credits;
  logic [8:0]  gnt_request;
  logic [8:0]  gnt_priority;
  logic [8:0]  gnt_masked;
  logic [8:0]  gnt_candidates;
  logic [8:0]  gnt_grant;
  logic        gnt_send;
  logic [55:0] gnt_data;
  logic [55:0] gnt_flit;

  logic        fwd_credit_in;
  logic [4:0]  fwd_credits;
  logic [7:0]  fwd_request;
  logic [7:0]  fwd_priority;
  logic [7:0]  fwd_masked;
  logic [7:0]  fwd_candidates;
  logic [7:0]  fwd_grant;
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

    // Queue pointers and credit return
    for (genvar l = 0; l < 3; l++) begin : g_link
      logic [2:0] tail;
      logic [2:0] head;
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
          if (queue_pop[l][b]) begin
            head <= head + 3'd1;
          end
          owed <= owed + {2'd0, queue_pop[l][b]} - {2'd0, pulse};
        end
      end

      // The delay counter holds the pulse low in reset, so the credit
      // register needs no reset of its own.
      always_ff @(posedge core_clk) begin
        credit <= pulse;
      end

      assign queue_pending[l][b] = tail != head;
      assign queue_tail[l][b] = tail[1:0];
      assign queue_head[l][b] = head[1:0];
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

      // Gate each entry with the grant of its queue and its head pointer
      assign inv_term[4 * b + e] = {INV_BITS{inv_grant[b] && queue_head[INV][b] == 2'(e)}} & inv_entry;
      assign gnt_term[4 * b + e] = {GNT_BITS{gnt_grant[b] && queue_head[GNT][b] == 2'(e)}} & gnt_entry;
      assign fwd_term[4 * b + e] = {FWD_BITS{fwd_grant[b] && queue_head[FWD][b] == 2'(e)}} & fwd_entry;
    end

    assign inv_code[b] = {3{inv_grant[b]}} & 3'(b);
    assign gnt_code[b] = {3{gnt_grant[b]}} & 3'(b);
    assign fwd_code[b] = {3{fwd_grant[b]}} & 3'(b);
  end

  // Reject queue, two entries
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reject_tail <= 2'd0;
      reject_head <= 2'd0;
    end else begin
      if (reject_valid) begin
        reject_tail <= reject_tail + 2'd1;
      end
      if (gnt_grant[8]) begin
        reject_head <= reject_head + 2'd1;
      end
    end
  end

  assign reject_pending = reject_tail != reject_head;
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
      inv_credits <= inv_credits + {4'd0, inv_credit_in} - {4'd0, inv_send};
      gnt_credits <= gnt_credits + {4'd0, gnt_credit_in} - {4'd0, gnt_send};
      fwd_credits <= fwd_credits + {4'd0, fwd_credit_in} - {4'd0, fwd_send};
    end
  end

  // Round robin over the queues that have a flit and a link credit
  assign inv_request = queue_pending[INV] & {8{inv_credits != 5'd0}};
  assign inv_masked = inv_request & inv_priority;
  assign inv_candidates = inv_masked != 8'd0 ? inv_masked : inv_request;
  assign inv_grant = inv_candidates & (~inv_candidates + 8'd1);
  assign inv_send = inv_request != 8'd0;

  assign gnt_request = {reject_pending, queue_pending[GNT]} & {9{gnt_credits != 5'd0}};
  assign gnt_masked = gnt_request & gnt_priority;
  assign gnt_candidates = gnt_masked != 9'd0 ? gnt_masked : gnt_request;
  assign gnt_grant = gnt_candidates & (~gnt_candidates + 9'd1);
  assign gnt_send = gnt_request != 9'd0;

  assign fwd_request = queue_pending[FWD] & {8{fwd_credits != 5'd0}};
  assign fwd_masked = fwd_request & fwd_priority;
  assign fwd_candidates = fwd_masked != 8'd0 ? fwd_masked : fwd_request;
  assign fwd_grant = fwd_candidates & (~fwd_candidates + 8'd1);
  assign fwd_send = fwd_request != 8'd0;

  // Give priority to the queues above the last one served
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      inv_priority <= 8'hff;
      gnt_priority <= 9'h1ff;
      fwd_priority <= 8'hff;
    end else begin
      if (inv_send) begin
        inv_priority <= ~(inv_grant | (inv_grant - 8'd1));
      end
      if (gnt_send) begin
        gnt_priority <= ~(gnt_grant | (gnt_grant - 9'd1));
      end
      if (fwd_send) begin
        fwd_priority <= ~(fwd_grant | (fwd_grant - 8'd1));
      end
    end
  end

  // Select the head of the granted queue in one AND-OR level per link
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
  assign gnt_data = gnt_grant[8] ? {2'd3, reject_entry[reject_head[0]]} : {gnt_head[47:32], gnt_head[31:0], gnt_bank, slice_id};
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
