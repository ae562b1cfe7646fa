module dir_slice (core_clk);
  input core_clk;
  dir_bank u_bank_0 (.core_clk(core_clk)
endmodule
