// Request, ack and completion ingress

module dir_ingress (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [4:0]  slice_id,

  // Mesh and LLC inputs, reserved bits ignored
  input  logic        mesh_req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] mesh_req_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic        mesh_req_credit,
  input  logic        mesh_ack_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] mesh_ack_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic        mesh_ack_credit,
  input  logic        llc_cpl_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] llc_cpl_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic        llc_cpl_credit,

  // Bank request bus
  output logic [7:0]  bank_req_valid,
  output logic [31:0] bank_req_addr,
  output logic [5:0]  bank_req_core,
  output logic [1:0]  bank_req_opcode,
  output logic [7:0]  bank_req_txn,
  output logic [1:0]  bank_req_inject,
  input  logic [7:0]  bank_req_credit,
  output logic [7:0]  bank_ack_valid,
  output logic [4:0]  bank_ack_entry,
  output logic [6:0]  bank_ack_count,
  output logic [7:0]  bank_cpl_valid,
  output logic [4:0]  bank_cpl_entry,

  // Reject queue
  output logic        reject_valid,
  output logic [39:0] reject_addr,
  output logic [5:0]  reject_core,
  output logic [2:0]  reject_opcode,
  output logic [7:0]  reject_txn,
  input  logic        reject_ready,

  // Error injection
  input  logic        inject_armed,
  input  logic        inject_double,
  input  logic [2:0]  inject_bank,
  output logic        inject_taken,

  // Events for the counters
  output logic        request_arrived,
  output logic        completion_error
);

  localparam int FLIT_BITS = 57;
  localparam int DEPTH = 8;

  logic                 in_valid;
  logic [FLIT_BITS-1:0] in_flit;
  logic                 in_reject;

  logic [DEPTH-1:0][FLIT_BITS:0] buffer_entry;
  logic [3:0]                    write_pointer;
  logic [3:0]                    read_pointer;
  logic                          buffer_empty;
  logic                          buffer_write;
  logic                          buffer_read;

  logic               head_valid;
  logic [FLIT_BITS:0] head;
  logic               head_reject;
  logic [39:0]        head_addr;
  logic [2:0]         head_bank;
  logic               head_leave;
  logic               bank_open;
  logic               steer;
  logic [7:0]         steer_select;
  logic               inject_hit;

  logic [7:0]      credit_landed;
  logic [7:0][2:0] bank_credit;
  logic [7:0][2:0] credit_kept;
  logic [7:0][2:0] credit_used;

  logic        ack_in_valid;
  logic [14:0] ack_in_flit;
  logic        cpl_in_valid;
  logic [10:0] cpl_in_flit;

  logic [2:0] credit_delay;
  logic       credit_start;
  logic [3:0] request_owed;
  logic [3:0] owed_no_leave;
  logic [3:0] owed_leave;
  logic [2:0] cpl_owed_arrived;
  logic [2:0] cpl_owed_quiet;
  logic       request_pulse;
  logic [2:0] ack_owed;
  logic       ack_pulse;
  logic [2:0] cpl_owed;
  logic       cpl_pulse;

  // Register the request link at the pins
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mesh_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_flit <= mesh_req_flit[FLIT_BITS-1:0];
  end

  // Decode the rejection once, on the way into the buffer
  assign in_reject = (in_flit[4:0] != slice_id) || in_flit[48];

  // Request buffer entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [FLIT_BITS:0] entry;

    dir_clock_gate u_gate (
      .clk(core_clk),
      .enable(buffer_write && write_pointer[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_reject, in_flit};
    end

    assign buffer_entry[i] = entry;
  end

  // Select the head, flowing through when the buffer is empty
  assign buffer_empty = write_pointer == read_pointer;
  assign head_valid = in_valid || !buffer_empty;
  assign head = buffer_empty ? {in_reject, in_flit} : buffer_entry[read_pointer[2:0]];
  assign head_reject = head[FLIT_BITS];
  assign head_addr = head[39:0];
  assign head_bank = head[7:5];

  // Steer to a bank with a free slot, or to the reject queue
  assign bank_open = bank_credit[head_bank] != 3'd0;
  assign steer = head_valid && !head_reject && bank_open;
  assign reject_valid = head_valid && head_reject && reject_ready;
  assign head_leave = steer || reject_valid;
  assign steer_select = steer ? 8'd1 << head_bank : 8'd0;

  // Buffer pointers
  assign buffer_write = in_valid && !(buffer_empty && head_leave);
  assign buffer_read = head_leave && !buffer_empty;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Reject queue fields
  assign reject_addr = head_addr;
  assign reject_core = head[45:40];
  assign reject_opcode = head[48:46];
  assign reject_txn = head[56:49];

  // Tag the first request steered to the armed bank
  assign inject_hit = inject_armed && inject_bank == head_bank;
  assign inject_taken = steer && inject_hit;

  // Request bus register. Steering is idle in reset, so the bus valids
  // need no reset of their own.
  always_ff @(posedge core_clk) begin
    bank_req_valid <= steer_select;
  end

  always_ff @(posedge core_clk) begin
    if (steer) begin
      bank_req_addr <= head_addr[39:8];
      bank_req_core <= head[45:40];
      bank_req_opcode <= head[47:46];
      bank_req_txn <= head[56:49];
      bank_req_inject <= inject_hit ? {inject_double, !inject_double} : 2'b00;
    end
  end

  // Count the request slots of each bank. Both outcomes are formed from
  // early signals so that the late steering decision only selects one.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      credit_kept[b] = bank_credit[b] + {2'd0, credit_landed[b]};
      credit_used[b] = credit_kept[b] - 3'd1;
    end
  end

  // The banks leave reset two cycles after the hub, so the landed credits
  // are quiet when the counters start and need no reset.
  always_ff @(posedge core_clk) begin
    credit_landed <= bank_req_credit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bank_credit <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_credit[b] <= steer_select[b] ? credit_used[b] : credit_kept[b];
      end
    end
  end

  // Register acks and completions at the pins
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ack_in_valid <= 1'b0;
      cpl_in_valid <= 1'b0;
    end else begin
      ack_in_valid <= mesh_ack_valid;
      cpl_in_valid <= llc_cpl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_in_flit <= mesh_ack_flit[14:0];
    cpl_in_flit <= llc_cpl_flit[10:0];
  end

  // Route acks and completions by the bank bits of the transaction ID. The
  // routed valids follow the input registers, which are held in reset.
  always_ff @(posedge core_clk) begin
    bank_ack_valid <= ack_in_valid ? 8'd1 << ack_in_flit[7:5] : 8'd0;
    bank_cpl_valid <= cpl_in_valid ? 8'd1 << cpl_in_flit[7:5] : 8'd0;
  end

  always_ff @(posedge core_clk) begin
    if (ack_in_valid) begin
      bank_ack_entry <= ack_in_flit[4:0];
      bank_ack_count <= ack_in_flit[14:8];
    end
    if (cpl_in_valid) begin
      bank_cpl_entry <= cpl_in_flit[4:0];
    end
  end

  assign request_arrived = in_valid;
  assign completion_error = cpl_in_valid && cpl_in_flit[10:8] != 3'd0;

  // Hold credits back for 8 cycles after reset
  assign credit_start = &credit_delay;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_delay <= 3'd0;
    end else if (!credit_start) begin
      credit_delay <= credit_delay + 3'd1;
    end
  end

  // Return credits, the initial depth first and then one per freed slot.
  // A slot freed while initial credits are still owed joins the count, so
  // two returns in one cycle never merge into one pulse.
  assign request_pulse = credit_start && (request_owed != 4'd0 || head_leave);
  assign ack_pulse = credit_start && (ack_owed != 3'd0 || mesh_ack_valid);
  assign cpl_pulse = credit_start && (cpl_owed != 3'd0 || llc_cpl_valid);

  // Form both next counts of the request credits ahead of the late leave
  assign owed_no_leave = request_owed - {3'd0, credit_start && request_owed != 4'd0};
  assign owed_leave = request_owed + {3'd0, !credit_start};

  // Form both next counts of the completion credits ahead of the late
  // completion valid, which comes from the south edge. With a completion,
  // a returning credit cancels it; without one, a credit leaves the count.
  assign cpl_owed_arrived = cpl_owed + {2'd0, !credit_start};
  assign cpl_owed_quiet = cpl_owed - {2'd0, credit_start && cpl_owed != 3'd0};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_owed <= 4'd8;
      ack_owed <= 3'd4;
      cpl_owed <= 3'd4;
      mesh_req_credit <= 1'b0;
      mesh_ack_credit <= 1'b0;
      llc_cpl_credit <= 1'b0;
    end else begin
      request_owed <= head_leave ? owed_leave : owed_no_leave;
      ack_owed <= ack_owed + {2'd0, mesh_ack_valid} - {2'd0, ack_pulse};
      cpl_owed <= llc_cpl_valid ? cpl_owed_arrived : cpl_owed_quiet;
      mesh_req_credit <= request_pulse;
      mesh_ack_credit <= ack_pulse;
      llc_cpl_credit <= cpl_pulse;
    end
  end

endmodule
