// Behavioural ICGx1_ASAP7_75t_R for make sim

// Used by make sim only, in place of the kit's cell model.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
