// Register port and counters

module dir_csr #(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic             cfg_clk,
  input  logic             cfg_reset_n,
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic [4:0]       slice_id,

  // Register port
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [15:0]      csr_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  // Hub events
  input  logic             request_arrived,
  input  logic             invalidation_sent,
  input  logic             grant_sent,
  input  logic             forward_sent,
  input  logic             completion_error,
  input  logic             reject_valid,
  input  logic [39:0]      reject_addr,
  input  logic [5:0]       reject_core,
  input  logic [2:0]       reject_opcode,

  // Bank events
  input  logic [7:0]       bank_ecc_single,
  input  logic [7:0]       bank_ecc_double,
  input  logic [7:0][10:0] bank_ecc_index,
  input  logic [7:0]       bank_ready,

  // Error injection
  output logic             inject_armed,
  output logic             inject_double,
  output logic [2:0]       inject_bank,
  input  logic             inject_taken
);

  localparam logic [31:0] ID_VALUE = 32'h4449_5201;
  localparam logic [4:0] ENTRIES = 5'(PENDING_ENTRIES);

  localparam logic [15:0] REQUESTS = 16'h0010;
  localparam logic [15:0] INVALIDATIONS = 16'h0014;
  localparam logic [15:0] GRANTS = 16'h0018;
  localparam logic [15:0] FORWARDS = 16'h001c;
  localparam logic [15:0] ECC_SINGLE = 16'h0020;
  localparam logic [15:0] ECC_DOUBLE = 16'h0024;
  localparam logic [15:0] ECC_CAPTURE = 16'h0028;
  localparam logic [15:0] REJECTS = 16'h0030;
  localparam logic [15:0] REJECT_ADDRESS = 16'h0034;
  localparam logic [15:0] REJECT_INFO = 16'h0038;
  localparam logic [15:0] LLC_ERRORS = 16'h0040;
  localparam logic [15:0] ECC_INJECT = 16'h0044;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RETRY,
    PORT_SETTLE
  } port_state_t;

  port_state_t port_state;
  logic        request_level;
  logic        ack_pending;
  logic        ack_seen;
  logic        core_running;
  logic        tags_ready_seen;
  logic        local_access;
  logic        access_open;
  logic        take_local;
  logic        take_core;
  logic        core_done;
  logic [31:0] local_data;
  logic        hold_clk;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic        hold_clear;
  logic [4:0]  hold_inject;
  logic        rdata_clk;

  logic        request_seen;
  logic        port_armed;
  logic        ack_level;
  logic        serve;
  logic        write_strobe;
  logic        read_clk;
  logic [31:0] read_data;
  logic [31:0] core_rdata;

  logic [7:0]       ecc_single_landed;
  logic [7:0]       ecc_double_landed;
  logic [7:0][10:0] ecc_index_landed;
  logic [7:0]       ready_landed;
  logic             tags_ready;
  logic [3:0]       ecc_single_sum;
  logic [3:0]       ecc_double_sum;
  logic [3:0]       ecc_single_events;
  logic [3:0]       ecc_double_events;

  logic [31:0] request_count;
  logic [31:0] invalidation_count;
  logic [31:0] grant_count;
  logic [31:0] forward_count;
  logic [31:0] ecc_single_count;
  logic [31:0] ecc_double_count;
  logic [31:0] reject_count;
  logic [31:0] llc_error_count;

  logic        capture_valid;
  logic [2:0]  capture_select;
  logic             double_seen;
  logic [2:0]       double_bank;
  logic [7:0]       capture_onehot;
  logic [7:0][10:0] double_index;
  logic [10:0]      double_merged;
  logic [13:0] capture_fields;
  logic        reject_seen;
  logic        reject_clk;
  logic [48:0] reject_fields;

  // Core domain levels seen on cfg_clk
  dir_sync u_ack_sync (
    .clk(cfg_clk),
    .clear_n(1'b1),
    .d(ack_level),
    .q(ack_seen)
  );

  dir_sync u_running_sync (
    .clk(cfg_clk),
    .clear_n(1'b1),
    .d(core_reset_n),
    .q(core_running)
  );

  dir_sync u_ready_sync (
    .clk(cfg_clk),
    .clear_n(1'b1),
    .d(tags_ready),
    .q(tags_ready_seen)
  );

  // Decode the access on cfg_clk
  assign local_access = csr_addr[15:4] == 12'd0;
  assign access_open = csr_req && !ack_pending;
  assign take_local = access_open && local_access && (port_state == PORT_IDLE || port_state == PORT_SETTLE);
  assign take_core = access_open && !local_access && port_state == PORT_IDLE && core_running;
  assign core_done = port_state == PORT_REQUEST && ack_seen && core_running;

  always_comb begin
    case (csr_addr[3:0])
      4'h0: local_data = ID_VALUE;
      4'h4: local_data = {19'd0, ENTRIES, 3'd0, slice_id};
      4'h8: local_data = {30'd0, tags_ready_seen, !core_running};
      default: local_data = 32'd0;
    endcase
  end

  // Four-phase handshake, cfg_clk side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      port_state <= PORT_SETTLE;
      request_level <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= take_local || core_done;
      case (port_state)
        PORT_IDLE: begin
          if (take_core) begin
            port_state <= PORT_REQUEST;
            request_level <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (!core_running) begin
            port_state <= PORT_RETRY;
            request_level <= 1'b0;
          end else if (ack_seen) begin
            port_state <= PORT_SETTLE;
            request_level <= 1'b0;
          end
        end
        PORT_RETRY: begin
          if (core_running && !ack_seen) begin
            port_state <= PORT_REQUEST;
            request_level <= 1'b1;
          end
        end
        default: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the core access for the crossing
  dir_clock_gate u_hold_gate (
    .clk(cfg_clk),
    .enable(take_core),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= csr_write;
    hold_addr <= csr_addr;
    hold_clear <= csr_wdata[31];
    hold_inject <= csr_wdata[4:0];
  end

  // Read data and acknowledge
  dir_clock_gate u_rdata_gate (
    .clk(cfg_clk),
    .enable(take_local || core_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= core_done ? core_rdata : local_data;
  end

  // Drop the acknowledge as soon as the port reset is asserted
  assign csr_ack = ack_pending && cfg_reset_n;

  // Four-phase handshake, core_clk side
  dir_sync u_request_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(request_level),
    .q(request_seen)
  );

  // Serve only after a low request has been seen since reset, so that a
  // request level raised before the reset is never served twice.
  assign serve = request_seen && port_armed && !ack_level;
  assign write_strobe = serve && hold_write;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_armed <= 1'b0;
      ack_level <= 1'b0;
    end else if (!request_seen) begin
      port_armed <= 1'b1;
      ack_level <= 1'b0;
    end else if (serve) begin
      ack_level <= 1'b1;
    end
  end

  always_comb begin
    case (hold_addr)
      REQUESTS: read_data = request_count;
      INVALIDATIONS: read_data = invalidation_count;
      GRANTS: read_data = grant_count;
      FORWARDS: read_data = forward_count;
      ECC_SINGLE: read_data = ecc_single_count;
      ECC_DOUBLE: read_data = ecc_double_count;
      ECC_CAPTURE: read_data = {capture_valid, 17'd0, capture_fields & {14{capture_valid}}};
      REJECTS: read_data = reject_count;
      REJECT_ADDRESS: read_data = reject_fields[31:0] & {32{reject_seen}};
      REJECT_INFO: read_data = {reject_seen, 12'd0, reject_fields[48:46], 2'd0, reject_fields[45:40], reject_fields[39:32]} & {32{reject_seen}};
      LLC_ERRORS: read_data = llc_error_count;
      ECC_INJECT: read_data = {27'd0, inject_bank, inject_double, inject_armed};
      default: read_data = 32'd0;
    endcase
  end

  dir_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_data;
  end

  // Land the bank events. The banks leave reset two cycles after the hub,
  // so these registers hold quiet values when the hub starts.
  always_ff @(posedge core_clk) begin
    ecc_single_landed <= bank_ecc_single;
    ecc_double_landed <= bank_ecc_double;
    ecc_index_landed <= bank_ecc_index;
    ready_landed <= bank_ready;
    tags_ready <= &ready_landed;
  end

  // Add up the events of all banks in a cycle
  always_comb begin
    ecc_single_sum = 4'd0;
    ecc_double_sum = 4'd0;
    for (int b = 0; b < 8; b++) begin
      ecc_single_sum = ecc_single_sum + {3'd0, ecc_single_landed[b]};
      ecc_double_sum = ecc_double_sum + {3'd0, ecc_double_landed[b]};
    end
  end

  always_ff @(posedge core_clk) begin
    ecc_single_events <= ecc_single_sum;
    ecc_double_events <= ecc_double_sum;
  end

  // Counters
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_count <= 32'd0;
      invalidation_count <= 32'd0;
      grant_count <= 32'd0;
      forward_count <= 32'd0;
      ecc_single_count <= 32'd0;
      ecc_double_count <= 32'd0;
      reject_count <= 32'd0;
      llc_error_count <= 32'd0;
    end else begin
      request_count <= request_count + {31'd0, request_arrived};
      invalidation_count <= invalidation_count + {31'd0, invalidation_sent};
      grant_count <= grant_count + {31'd0, grant_sent};
      forward_count <= forward_count + {31'd0, forward_sent};
      ecc_single_count <= ecc_single_count + {28'd0, ecc_single_events};
      ecc_double_count <= ecc_double_count + {28'd0, ecc_double_events};
      reject_count <= reject_count + {31'd0, reject_valid};
      llc_error_count <= llc_error_count + {31'd0, completion_error};
    end
  end

  // Capture the first double-bit error, lowest bank first
  always_comb begin
    capture_select = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (ecc_double_landed[b]) begin
        capture_select = 3'(b);
      end
    end
  end

  // Register the choice and the chosen bank's index before the capture,
  // because the landing registers stand apart across the hub. Each bank's
  // index is masked by its own bit of the choice where it lands, so that
  // the capture only merges the eight masked indexes and no select fans out
  // across the hub.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      capture_onehot[b] = capture_select == 3'(b);
    end
  end

  always_ff @(posedge core_clk) begin
    double_seen <= ecc_double_landed != 8'd0;
    double_bank <= capture_select;
    for (int b = 0; b < 8; b++) begin
      double_index[b] <= ecc_index_landed[b] & {11{capture_onehot[b]}};
    end
  end

  always_comb begin
    double_merged = '0;
    for (int b = 0; b < 8; b++) begin
      double_merged = double_merged | double_index[b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      capture_valid <= 1'b0;
    end else if (double_seen && !capture_valid) begin
      capture_valid <= 1'b1;
    end else if (write_strobe && hold_addr == ECC_CAPTURE && hold_clear) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (double_seen && !capture_valid) begin
      capture_fields <= {double_bank, double_merged};
    end
  end

  // Capture the first rejected request
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reject_seen <= 1'b0;
    end else if (reject_valid && !reject_seen) begin
      reject_seen <= 1'b1;
    end else if (write_strobe && hold_addr == REJECT_INFO && hold_clear) begin
      reject_seen <= 1'b0;
    end
  end

  dir_clock_gate u_reject_gate (
    .clk(core_clk),
    .enable(reject_valid && !reject_seen),
    .test_enable(scan_en),
    .gated_clk(reject_clk)
  );

  always_ff @(posedge reject_clk) begin
    reject_fields <= {reject_opcode, reject_core, reject_addr};
  end

  // Error injection, armed until a request takes it
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      inject_armed <= 1'b0;
      inject_double <= 1'b0;
      inject_bank <= 3'd0;
    end else if (write_strobe && hold_addr == ECC_INJECT) begin
      inject_armed <= hold_inject[0];
      inject_double <= hold_inject[1];
      inject_bank <= hold_inject[4:2];
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

endmodule
