// Four-state reset check of dir_slice

`timescale 1ns/1ps

module dir_xcheck_tb;

  localparam real CORE_PERIOD = 1.1765;
  localparam real CFG_PERIOD = 20.0;

  reg          core_clk;
  reg          core_rst_n;
  reg          cfg_clk;
  reg          cfg_rst_n;
  reg  [4:0]   slice_id;
  reg          mesh_req_valid;
  reg  [63:0]  mesh_req_flit;
  reg          mesh_ack_valid;
  reg  [31:0]  mesh_ack_flit;
  reg          mesh_inv_credit;
  reg          mesh_gnt_credit;
  reg          llc_fwd_credit;
  reg          llc_cpl_valid;
  reg  [31:0]  llc_cpl_flit;
  reg          csr_req;
  reg          csr_write;
  reg  [15:0]  csr_addr;
  reg  [31:0]  csr_wdata;

  wire [16:0]  scan_out;
  wire         mesh_req_credit;
  wire         mesh_ack_credit;
  wire         mesh_inv_valid;
  wire [127:0] mesh_inv_flit;
  wire         mesh_gnt_valid;
  wire [63:0]  mesh_gnt_flit;
  wire         llc_fwd_valid;
  wire [63:0]  llc_fwd_flit;
  wire         llc_cpl_credit;
  wire         csr_ack;
  wire [31:0]  csr_rdata;

  dir_slice dut (
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (17'd0),
    .*
  );

  integer core_cycle;
  integer cfg_cycle;
  integer core_acted;
  integer cfg_acted;
  integer unknowns;
  integer request_credits;
  integer grants;
  integer accesses;
  integer core_released;
  reg     bad_input;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Check the control outputs once each reset has acted
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle >= core_acted) begin
      if (^{mesh_req_credit, mesh_ack_credit, mesh_inv_valid, mesh_gnt_valid, llc_fwd_valid,
            llc_cpl_credit} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("xcheck: core cycle %0d: unknown control output: req_credit %b ack_credit %b inv_valid %b gnt_valid %b fwd_valid %b cpl_credit %b",
                   core_cycle, mesh_req_credit, mesh_ack_credit, mesh_inv_valid, mesh_gnt_valid,
                   llc_fwd_valid, llc_cpl_credit);
      end
    end
  end

  always @(negedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    if (cfg_cycle >= cfg_acted && csr_ack === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("xcheck: cfg cycle %0d: csr_ack is unknown", cfg_cycle);
    end
  end

  // Partner credits, requests for another slice and consumed grants
  always @(negedge core_clk) begin
    mesh_req_valid <= 1'b0;
    mesh_ack_valid <= 1'b0;
    llc_cpl_valid <= 1'b0;
    mesh_inv_credit <= 1'b0;
    mesh_gnt_credit <= 1'b0;
    llc_fwd_credit <= 1'b0;
    if (!core_rst_n) begin
      request_credits = 0;
    end else begin
      if (mesh_req_credit === 1'b1)
        request_credits = request_credits + 1;
      if (core_cycle >= core_released + 8 && core_cycle < core_released + 12) begin
        mesh_inv_credit <= 1'b1;
        mesh_gnt_credit <= 1'b1;
        llc_fwd_credit <= 1'b1;
      end
      if (mesh_gnt_valid === 1'b1) begin
        grants = grants + 1;
        mesh_gnt_credit <= 1'b1;
      end
      if (core_cycle > core_released + 300 && core_cycle % 16 == 0 && request_credits > 0) begin
        request_credits = request_credits - 1;
        mesh_req_valid <= 1'b1;
        mesh_req_flit <= {15'd0, 3'd0, 6'd3, 24'h000123, 8'd5, 3'd2, slice_id ^ 5'h01};
      end
      if (bad_input && core_cycle == core_released + 400)
        mesh_ack_valid <= 1'bx;
    end
  end

  task core_reset;
    begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_acted = core_cycle + 6;
      repeat (96) @(negedge core_clk);
      core_rst_n = 1'b1;
      core_released = core_cycle;
    end
  endtask

  task cfg_reset;
    begin
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      cfg_acted = cfg_cycle + 2;
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
  endtask

  task csr_access;
    input        write;
    input [15:0] address;
    input [31:0] data;
    integer      waited;
    begin
      @(negedge cfg_clk);
      csr_req = 1'b1;
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
      waited = 0;
      @(negedge cfg_clk);
      while (csr_ack !== 1'b1 && waited < 60) begin
        waited = waited + 1;
        @(negedge cfg_clk);
      end
      if (waited >= 60)
        $display("xcheck: register %h access not acknowledged", address);
      @(negedge cfg_clk);
      csr_req = 1'b0;
      csr_write = 1'b0;
      accesses = accesses + 1;
    end
  endtask

  initial begin
    core_cycle = 0;
    cfg_cycle = 0;
    core_acted = 6;
    cfg_acted = 2;
    unknowns = 0;
    request_credits = 0;
    grants = 0;
    accesses = 0;
    core_released = 97;
    bad_input = $test$plusargs("bad_input");
    slice_id = 5'd9;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    mesh_req_valid = 1'b0;
    mesh_req_flit = 64'd0;
    mesh_ack_valid = 1'b0;
    mesh_ack_flit = 32'd0;
    llc_cpl_valid = 1'b0;
    llc_cpl_flit = 32'd0;
    mesh_inv_credit = 1'b0;
    mesh_gnt_credit = 1'b0;
    llc_fwd_credit = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 16'd0;
    csr_wdata = 32'd0;
    if (bad_input)
      $display("xcheck: an unknown mesh_ack_valid is driven 400 cycles after core reset");

    // Release both resets at their minimum lengths
    fork
      begin
        repeat (97) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    $display("xcheck: resets released");

    // Register accesses on both sides of the crossing
    csr_access(1'b0, 16'h000, 32'd0);
    csr_access(1'b0, 16'h004, 32'd0);
    csr_access(1'b0, 16'h010, 32'd0);
    csr_access(1'b1, 16'h044, 32'h0000_001c);
    csr_access(1'b0, 16'h044, 32'd0);
    repeat (30) @(negedge cfg_clk);
    csr_access(1'b0, 16'h008, 32'd0);
    csr_access(1'b0, 16'h030, 32'd0);
    csr_access(1'b0, 16'h038, 32'd0);
    $display("xcheck: %0d register accesses, %0d grants for requests to another slice", accesses, grants);

    // Each reset alone
    core_reset;
    csr_access(1'b0, 16'h018, 32'd0);
    repeat (20) @(negedge cfg_clk);
    cfg_reset;
    csr_access(1'b0, 16'h018, 32'd0);
    repeat (10) @(negedge cfg_clk);
    $display("xcheck: %0d register accesses, %0d grants after each reset alone", accesses, grants);

    if (grants == 0)
      $display("xcheck: the slice never answered a request");
    if (unknowns == 0 && grants > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish(0);
  end

endmodule
