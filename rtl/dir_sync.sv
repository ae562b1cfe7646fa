// Two-stage synchronizer

module dir_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;

  // Clear both stages at once; the clear is a reset or a synchronized level
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
