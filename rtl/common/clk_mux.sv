module clk_mux (
  input  logic clk,
  input  logic tck,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // fixed cells, so that synthesis cannot merge the select into a gate that passes tck with test_mode low
  INVx1_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (tck),
    .A2 (test_mode),
    .B1 (clk),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
