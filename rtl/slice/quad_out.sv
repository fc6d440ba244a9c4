module quad_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic [9:0]  out_pix,
  input  logic [1:0]  out_phase,
  input  logic [1:0]  out_tag,
  output logic        quad_valid,
  output logic [39:0] quad_data,
  output logic        quad_sof,
  output logic        quad_eol
);

  localparam int LATENCY = 4;

  logic [2:0][9:0] early;
  logic            complete;

  assign complete = out_valid & out_phase == 2'd3;

  // phases 0 to 2
  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (out_valid && out_phase == 2'(p)) begin
        early[p] <= out_pix;
      end
    end
  end

  // quad register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end
    else begin
      quad_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      quad_data <= {out_pix, early};
      quad_sof <= out_tag[0];
      quad_eol <= out_tag[1];
    end
  end

endmodule
