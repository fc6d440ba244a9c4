module in_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        block,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_type,
  input  logic [19:0] in_data,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [3:0]  beat_kind,
  output logic [19:0] beat_data
);

  // beat kinds, one hot
  localparam int PIXEL = 0;
  localparam int FRAME_START = 1;
  localparam int HEADER = 2;
  localparam int PAYLOAD = 3;

  logic [3:0] kind;

  always_comb begin
    kind = '0;
    kind[PIXEL] = in_type == 2'd0;
    kind[FRAME_START] = in_type == 2'd1;
    kind[HEADER] = in_type == 2'd2;
    kind[PAYLOAD] = in_type == 2'd3;
  end

  skid_buffer #(
    .WIDTH (24)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .block     (block),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({kind, in_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_kind, beat_data})
  );

endmodule
