module clk_rst #(
  parameter int UNITS = 14,
  parameter int SPINE = 6
) (
  input  logic             clk,
  input  logic             tck,
  input  logic             test_mode,
  input  logic             rst_n,
  output logic             core_clk,
  output logic [UNITS-1:0] unit_rst_n
);

  logic             rst_n_sync;
  logic [UNITS-1:0] stage1;
  logic [SPINE-1:0] stage2;

  clk_mux u_clk_mux (
    .clk       (clk),
    .tck       (tck),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  sync_reset u_sync_reset (
    .clk         (core_clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_sync)
  );

  // two more stages, one copy per destination; the slices register their reset pin
  // themselves, so they take the first stage and every unit changes on the same edge
  always_ff @(posedge core_clk) begin
    stage1 <= {UNITS{rst_n_sync}};
    stage2 <= stage1[SPINE-1:0];
  end

  assign unit_rst_n = {stage1[UNITS-1:SPINE], stage2};

endmodule
