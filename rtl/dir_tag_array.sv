// Directory tag array

module dir_tag_array (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        lookup_start,
  input  logic [7:0]  lookup_set,
  input  logic [7:0]  held_ways,

  input  logic        stage_b_valid,
  input  logic        stage_b_get,
  input  logic [7:0]  stage_b_set,
  input  logic [23:0] stage_b_tag,

  input  logic        stage_c_valid,
  input  logic        stage_c_get,
  input  logic        stage_c_put,
  input  logic        stage_c_clear,
  input  logic        stage_c_getm,
  input  logic [7:0]  stage_c_set,
  input  logic [23:0] stage_c_tag,
  input  logic [1:0]  stage_c_inject,
  input  logic        free_valid,

  output logic        stage_c_hit,
  output logic        stage_c_hit_m,
  output logic        stage_c_hold,
  output logic        stage_c_back_inv,
  output logic        stage_c_victim_m,
  output logic        stage_c_park_set,
  output logic        stage_c_park_free,
  output logic        stage_c_error,
  output logic [2:0]  stage_c_way,
  output logic [23:0] stage_c_victim_tag,

  output logic        tags_ready,
  output logic        event_ecc_single,
  output logic        event_ecc_double,
  output logic [10:0] event_ecc_index
);

  // Hsiao (32,26) check matrix, rows 5 to 0, one per check bit over {check, state, tag}.
  // Data columns are the 20 weight-3 and the 6 weight-5 columns, check columns
  // weight 1. Every column has odd weight, so the parity of the syndrome equals
  // the parity of the word, which is taken straight from the word to save time.
  localparam logic [191:0] CHECK_MATRIX = {
    32'h83ef_fc00,
    32'h43df_03f0,
    32'h23b8_e38e,
    32'h1374_9a6d,
    32'h0af2_555b,
    32'h05f1_2cb7
  };

  function automatic logic [5:0] syndrome(input logic [31:0] word);
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = ^(word & CHECK_MATRIX[32 * k +: 32]);
    end
  endfunction

  function automatic logic [31:0] encode(input logic [25:0] data);
    encode[25:0] = data;
    for (int k = 0; k < 6; k++) begin
      encode[26 + k] = ^(data & CHECK_MATRIX[32 * k +: 26]);
    end
  endfunction

  function automatic logic [31:0] error_position(input logic [5:0] bits);
    for (int i = 0; i < 32; i++) begin
      error_position[i] = bits == {CHECK_MATRIX[160 + i], CHECK_MATRIX[128 + i], CHECK_MATRIX[96 + i], CHECK_MATRIX[64 + i], CHECK_MATRIX[32 + i], CHECK_MATRIX[i]};
    end
  endfunction

  // Each bit looks at all lower bits, to keep the tree shallow
  function automatic logic [7:0] lowest(input logic [7:0] request);
    for (int i = 0; i < 8; i++) begin
      lowest[i] = request[i] & ~|(request & ((8'd1 << i) - 8'd1));
    end
  endfunction

  function automatic logic [2:0] encode_way(input logic [7:0] select);
    encode_way = '0;
    for (int i = 0; i < 8; i++) begin
      encode_way = encode_way | ({3{select[i]}} & 3'(i));
    end
  endfunction

  // Clear after reset
  logic [7:0] init_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_row <= '0;
      tags_ready <= 1'b0;
    end else if (!tags_ready) begin
      init_row <= init_row + 8'd1;
      tags_ready <= &init_row;
    end
  end

  // Tag SRAMs, ways 0 to 3 and 4 to 7
  logic [255:0] read_row;
  logic [255:0] write_row;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_data;

  assign sram_enable = ~tags_ready | lookup_start | stage_c_valid;
  assign sram_write = ~tags_ready | stage_c_valid;
  assign sram_address = ~tags_ready ? init_row : (stage_c_valid ? stage_c_set : lookup_set);
  assign sram_data = {256{tags_ready}} & write_row;

  dir_sram_256x128 u_tag_sram_0 (
    .clk(core_clk),
    .chip_enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_data[127:0]),
    .read_data(read_row[127:0])
  );

  dir_sram_256x128 u_tag_sram_1 (
    .clk(core_clk),
    .chip_enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_data[255:128]),
    .read_data(read_row[255:128])
  );

  // Stage B: check, correct and compare every way in parallel
  logic [255:0] fixed_row;
  logic [7:0]   single_error;
  logic [7:0]   double_error;
  logic [7:0]   way_hit;
  logic [7:0]   way_free;
  logic [7:0]   way_usable;

  for (genvar w = 0; w < 8; w++) begin : g_way
    logic [31:0] word;
    logic [5:0]  bits;
    logic [31:0] flip;
    logic [31:0] fixed;

    assign word = read_row[32 * w +: 32];
    assign bits = syndrome(word);
    assign flip = error_position(bits);
    assign fixed = word ^ flip;
    assign fixed_row[32 * w +: 32] = fixed;
    assign single_error[w] = ^word;
    assign double_error[w] = (bits != '0) & ~^word;
    assign way_hit[w] = ~double_error[w] & (fixed[25:24] != 2'd0) & (fixed[23:0] == stage_b_tag);
    assign way_usable[w] = ~held_ways[w];
    assign way_free[w] = way_usable[w] & (fixed[25:24] == 2'd0);
  end

  // Victim: lowest free way, else the first usable way at or after the
  // pointer. A set with an uncorrectable way takes no victim.
  logic [7:0] victim_floor;
  logic [7:0] floor_now;
  logic [7:0] pointer_victim;
  logic [7:0] victim;
  logic       pointer_used;
  logic       stage_c_pointer_used;
  logic [7:0] stage_c_victim;
  logic [7:0] victim_after;

  assign pointer_victim = |(way_usable & floor_now) ? lowest(way_usable & floor_now) : lowest(way_usable);
  assign victim = |way_free ? lowest(way_free) : pointer_victim;
  assign pointer_used = stage_b_get & ~|way_hit & ~|double_error & ~|way_free & |way_usable;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      victim_after[i] = |(stage_c_victim & ((8'd1 << i) - 8'd1));
    end
  end

  // Move the pointer past its victim in stage C. A lookup in stage B at the
  // same time already uses the new position.
  assign floor_now = stage_c_pointer_used ? victim_after : victim_floor;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      victim_floor <= '1;
    end else if (stage_c_pointer_used) begin
      victim_floor <= victim_after;
    end
  end

  // Error events, at most one of each kind per lookup
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_ecc_single <= 1'b0;
      event_ecc_double <= 1'b0;
    end else begin
      event_ecc_single <= stage_b_valid & |single_error;
      event_ecc_double <= stage_b_valid & |double_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_b_valid & |(single_error | double_error)) begin
      event_ecc_index <= {stage_b_set, encode_way(lowest(single_error | double_error))};
    end
  end

  // Row register for the read-modify-write
  logic         row_clk;
  logic [255:0] stage_c_row;
  logic [7:0]   stage_c_hit_way;
  logic         stage_c_found;
  logic         stage_c_damaged;

  dir_clock_gate u_row_gate (
    .clk(core_clk),
    .enable(stage_b_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    stage_c_row <= fixed_row;
    stage_c_hit_way <= way_hit;
    stage_c_victim <= victim;
    stage_c_found <= |way_usable;
    stage_c_damaged <= |double_error;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_c_pointer_used <= 1'b0;
    end else begin
      stage_c_pointer_used <= pointer_used;
    end
  end

  // Stage C: new state of the way and the tag write
  logic [7:0]  way_occupied;
  logic [7:0]  way_m;
  logic        victim_occupied;
  logic        miss;
  logic        healthy_miss;
  logic        take;
  logic [7:0]  target;
  logic [1:0]  new_state;
  logic [31:0] new_word;

  always_comb begin
    stage_c_victim_tag = '0;
    for (int i = 0; i < 8; i++) begin
      way_occupied[i] = stage_c_row[32 * i + 24 +: 2] != 2'd0;
      way_m[i] = stage_c_row[32 * i + 25];
      stage_c_victim_tag = stage_c_victim_tag | ({24{stage_c_victim[i]}} & stage_c_row[32 * i +: 24]);
    end
  end

  assign stage_c_hit = |stage_c_hit_way;
  assign stage_c_hit_m = |(stage_c_hit_way & way_m);
  assign victim_occupied = |(stage_c_victim & way_occupied);
  assign stage_c_victim_m = |(stage_c_victim & way_m);
  assign miss = stage_c_get & ~stage_c_hit;

  // A miss in a set with an uncorrectable way gets an error grant and
  // changes nothing, because the lost way may have held its line in M
  assign stage_c_error = miss & stage_c_damaged;
  assign healthy_miss = miss & ~stage_c_damaged;

  // A victim in S or M needs a free entry for its back-invalidation
  assign take = healthy_miss & stage_c_found & (~victim_occupied | free_valid);
  assign stage_c_back_inv = healthy_miss & stage_c_found & victim_occupied & free_valid;
  assign stage_c_park_set = healthy_miss & ~stage_c_found;
  assign stage_c_park_free = healthy_miss & stage_c_found & victim_occupied & ~free_valid;
  assign stage_c_hold = ((stage_c_get | stage_c_put) & stage_c_hit) | take;
  assign stage_c_way = encode_way(stage_c_hit ? stage_c_hit_way : stage_c_victim);

  assign target = ({8{stage_c_get | stage_c_clear}} & stage_c_hit_way) | ({8{take}} & stage_c_victim);
  assign new_state = stage_c_clear ? 2'd0 : (stage_c_getm ? 2'd2 : 2'd1);
  assign new_word = encode({new_state, stage_c_tag});

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_row[32 * i +: 32] = target[i] ? new_word : stage_c_row[32 * i +: 32];
    end

    // Injected errors flip tag bit 0, and bit 1 for a double error
    write_row[0] = write_row[0] ^ (stage_c_inject != 2'd0);
    write_row[1] = write_row[1] ^ stage_c_inject[1];
  end

endmodule
