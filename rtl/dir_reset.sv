// Reset synchronizers and bank reset pipeline

module dir_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic [7:0] bank_reset_n,
  output logic       cfg_reset_n
);

  logic core_release_n;
  logic cfg_release_n;

  // Release each reset on its own clock
  dir_sync u_core_sync (
    .clk(core_clk),
    .clear_n(core_rst_n),
    .d(1'b1),
    .q(core_release_n)
  );

  dir_sync u_cfg_sync (
    .clk(cfg_clk),
    .clear_n(cfg_rst_n),
    .d(1'b1),
    .q(cfg_release_n)
  );

  // Bypass the synchronizers in test mode
  assign core_reset_n = test_mode ? core_rst_n : core_release_n;
  assign cfg_reset_n = test_mode ? cfg_rst_n : cfg_release_n;

  // Pipeline the core reset to each bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic first_stage_n;
    logic last_stage_n;

    // Keep one pair of stages per bank, so that each pair can be placed in
    // the spine band next to its bank instead of being merged into one.
    (* keep *)
    always_ff @(posedge core_clk) begin
      first_stage_n <= core_reset_n;
      last_stage_n <= first_stage_n;
    end

    assign bank_reset_n[b] = last_stage_n;
  end

endmodule
