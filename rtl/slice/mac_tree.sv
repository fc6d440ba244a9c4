module mac_tree #(
  parameter int TAPS = 21
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mac_valid,
  input  logic  [8*TAPS-1:0]   mac_coef,
  input  logic [10*TAPS-1:0]   mac_pix,
  input  logic           [1:0] mac_phase,
  input  logic           [1:0] mac_tag,
  output logic                 out_valid,
  output logic           [9:0] out_pix,
  output logic           [1:0] out_phase,
  output logic           [1:0] out_tag
);

  localparam int LATENCY = 2;
  localparam int PAIRS = TAPS / 2;

  // products, summed in pairs, and the last tap alone when TAPS is odd
  logic signed [18:0] pair_next [PAIRS];
  logic signed [22:0] odd_term;

  for (genvar i = 0; i < PAIRS; i++) begin : pair
    logic signed [17:0] first;
    logic signed [17:0] second;

    assign first = signed'(mac_coef[16 * i +: 8]) * signed'({1'b0, mac_pix[20 * i +: 10]});
    assign second = signed'(mac_coef[16 * i + 8 +: 8]) * signed'({1'b0, mac_pix[20 * i + 10 +: 10]});
    assign pair_next[i] = 19'(first) + 19'(second);
  end

  if (TAPS % 2 == 1) begin : odd
    logic signed [17:0] product;
    logic signed [17:0] product_q;

    assign product = signed'(mac_coef[8 * (TAPS - 1) +: 8]) * signed'({1'b0, mac_pix[10 * (TAPS - 1) +: 10]});

    always_ff @(posedge clk) begin
      if (mac_valid) begin
        product_q <= product;
      end
    end

    assign odd_term = 23'(product_q);
  end else begin : even
    assign odd_term = 23'sd0;
  end

  logic signed [18:0] pair_sum [PAIRS];
  logic               pair_valid;
  logic         [1:0] pair_phase;
  logic         [1:0] pair_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid) begin
      pair_sum <= pair_next;
      pair_phase <= mac_phase;
      pair_tag <= mac_tag;
    end
  end

  // sum, round and clamp
  logic signed [22:0] total;
  logic signed [15:0] scaled;
  logic         [9:0] clamped;

  always_comb begin
    total = 23'sd64 + odd_term;
    for (int i = 0; i < PAIRS; i++) begin
      total = total + 23'(pair_sum[i]);
    end
    scaled = 16'(total >>> 7);
    if (scaled < 0) begin
      clamped = 10'd0;
    end else if (scaled > 1023) begin
      clamped = 10'd1023;
    end else begin
      clamped = scaled[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      out_pix <= clamped;
      out_phase <= pair_phase;
      out_tag <= pair_tag;
    end
  end

endmodule
