// Directory sharer array

module dir_sharer_array (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        read,
  input  logic [2:0]  read_way,
  input  logic [7:0]  read_set,

  input  logic [5:0]  read_core,
  input  logic        replace,
  input  logic        add,
  input  logic        remove,
  output logic [63:0] sharers,
  output logic        listed,
  output logic        others
);

  // Stage D and write-back registers
  logic       stage_d_read;
  logic [2:1] stage_d_way;
  logic [7:0] stage_d_set;
  logic       stage_e_write;
  logic [1:0] stage_e_sram;
  logic [7:0] stage_e_set;

  // Way selects of stage D. The flag selects and the per-SRAM halves keep
  // the late flags off the loads of the 64-bit muxes. They are built from
  // other terms than the row selects, so that synthesis cannot merge them.
  logic [3:0] stage_d_sram;
  logic [3:0] stage_d_flag_sram;
  logic [3:0] stage_d_upper;
  logic [1:0] stage_d_half;

  // The requester's number for stage D, one copy for each pair, loaded with
  // the read so that it starts beside the pair's channel. The pipeline's
  // own copy of the number stands north of the SRAMs, and from there the
  // flags of stage D crossed the bank twice (run B8).
  logic [1:0][5:0] stage_d_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_d_read <= 1'b0;
      stage_e_write <= 1'b0;
      stage_d_sram <= '0;
    end else begin
      stage_d_read <= read;
      stage_e_write <= stage_d_read;
      for (int k = 0; k < 4; k++) begin
        stage_d_sram[k] <= read & (read_way[2:1] == 2'(k));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stage_d_way <= read_way[2:1];
    stage_d_set <= read_set;
    stage_e_sram <= stage_d_way;
    stage_e_set <= stage_d_set;
    for (int k = 0; k < 4; k++) begin
      stage_d_flag_sram[k] <= read_way[2:1] == 2'(k);
      if (read_way[2:1] == 2'(k)) begin
        stage_d_upper[k] <= read_way[0];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (read_way[2] == 1'(p)) begin
        stage_d_half[p] <= read_way[0];
        stage_d_core[p] <= read_core;
      end
    end
  end

  // Sharer SRAM k holds ways 2k and 2k+1
  logic [3:0][127:0] read_data;
  logic [1:0][127:0] write_row;
  logic [1:0][63:0]  requester;
  logic [1:0][63:0]  base;
  logic [1:0][63:0]  updated;

  logic [3:0] sram_read;
  logic [3:0] sram_write;
  logic [7:0] sram_address;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sram_read[k] = read & (read_way[2:1] == 2'(k));
      sram_write[k] = stage_e_write & (stage_e_sram == 2'(k));
    end
  end

  assign sram_address = stage_e_write ? stage_e_set : read_set;

  dir_sram_256x128 u_sharer_sram_0 (
    .clk(core_clk),
    .chip_enable(sram_read[0] | sram_write[0]),
    .write_enable(sram_write[0]),
    .address(sram_address),
    .write_data(write_row[0]),
    .read_data(read_data[0])
  );

  dir_sram_256x128 u_sharer_sram_1 (
    .clk(core_clk),
    .chip_enable(sram_read[1] | sram_write[1]),
    .write_enable(sram_write[1]),
    .address(sram_address),
    .write_data(write_row[0]),
    .read_data(read_data[1])
  );

  dir_sram_256x128 u_sharer_sram_2 (
    .clk(core_clk),
    .chip_enable(sram_read[2] | sram_write[2]),
    .write_enable(sram_write[2]),
    .address(sram_address),
    .write_data(write_row[1]),
    .read_data(read_data[2])
  );

  dir_sram_256x128 u_sharer_sram_3 (
    .clk(core_clk),
    .chip_enable(sram_read[3] | sram_write[3]),
    .write_enable(sram_write[3]),
    .address(sram_address),
    .write_data(write_row[1]),
    .read_data(read_data[3])
  );

  // Select the row that was read and its way's half beside each pair, so
  // that only one 64-bit vector leaves each pin channel. The other macros
  // drive unknown data.
  logic [1:0][127:0] pair_row;
  logic [1:0][63:0]  pair_vector;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_row[p] = ({128{stage_d_sram[2 * p]}} & read_data[2 * p]) | ({128{stage_d_sram[2 * p + 1]}} & read_data[2 * p + 1]);
    assign pair_vector[p] = stage_d_half[p] ? pair_row[p][127:64] : pair_row[p][63:0];
  end

  assign sharers = pair_vector[0] | pair_vector[1];

  // Flag a vector with two or more bits set
  function automatic logic several(input logic [63:0] vector);
    logic [63:0] any_level;
    logic [63:0] many_level;
    any_level = vector;
    many_level = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many_level[i] = many_level[2 * i] | many_level[2 * i + 1] | (any_level[2 * i] & any_level[2 * i + 1]);
        any_level[i] = any_level[2 * i] | any_level[2 * i + 1];
      end
    end
    several = many_level[0];
  endfunction

  // Flag each SRAM's way beside the SRAM, and select only the flags. The
  // flags take the requester's number rather than its decoded vector, so that
  // six wires reach each channel instead of 64.
  logic [3:0][63:0] sram_vector;
  logic [3:0]       sram_listed;
  logic [3:0]       sram_others;

  for (genvar k = 0; k < 4; k++) begin : g_flag
    assign sram_vector[k] = stage_d_upper[k] ? read_data[k][127:64] : read_data[k][63:0];
    assign sram_listed[k] = sram_vector[k][stage_d_core[k / 2]];
    assign sram_others[k] = several(sram_vector[k]) | (|sram_vector[k] & ~sram_listed[k]);
  end

  assign listed = stage_d_read & |(stage_d_flag_sram & sram_listed);
  assign others = stage_d_read & |(stage_d_flag_sram & sram_others);

  // New vector of the way, from the pair's own vector and its own copy of
  // the requester. Only the pair that was read writes back, and the other
  // pair's vector is then zero, so this equals the merged vector and keeps
  // each write-back inside its channel.
  for (genvar p = 0; p < 2; p++) begin : g_update
    assign requester[p] = 64'b1 << stage_d_core[p];
    assign base[p] = replace ? '0 : pair_vector[p];
    assign updated[p] = (base[p] & ~({64{remove}} & requester[p])) | ({64{replace | add}} & requester[p]);
  end

  // Write the row back from a register of its own pair, which keeps the
  // half that did not change inside the pair's channel
  for (genvar p = 0; p < 2; p++) begin : g_write
    logic         row_clk;
    logic [127:0] new_row;

    assign new_row = stage_d_half[p] ? {updated[p], pair_row[p][63:0]} : {pair_row[p][127:64], updated[p]};

    dir_clock_gate u_row_gate (
      .clk(core_clk),
      .enable(stage_d_sram[2 * p] | stage_d_sram[2 * p + 1]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      write_row[p] <= new_row;
    end
  end

endmodule
