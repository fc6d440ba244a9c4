module clk_mux (
  input  logic clk,
  input  logic tck,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? tck : clk;

endmodule
