module sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;

  // assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    rst_n_sync <= stage1;
  end

endmodule
