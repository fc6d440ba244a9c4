module grad_tensor (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                win_valid,
  input  logic        [249:0] win_pix,
  input  logic          [1:0] win_tag,
  output logic                ten_valid,
  output logic         [23:0] ten_a,
  output logic signed  [24:0] ten_b,
  output logic         [23:0] ten_c,
  output logic          [1:0] ten_tag
);

  localparam int LATENCY = 5;

  // window tap p(y, x), y and x from -2 to 2
  function automatic logic [10:0] tap(input logic [249:0] pix, input int y, input int x);
    return {1'b0, pix[10 * ((y + 2) * 5 + (x + 2)) +: 10]};
  endfunction

  // slot s holds window row 0, -1 or 1, the centre row first
  function automatic int slot_row(input int s);
    if (s == 0) begin
      return 0;
    end
    if (s == 1) begin
      return -1;
    end
    return 1;
  endfunction

  // the three rows share one set of products, a row a cycle, because windows
  // come at most one every four cycles
  logic signed [10:0] grad_x [3][3];
  logic signed [10:0] grad_y [3][3];
  logic         [1:0] grad_tag;
  logic         [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'b0000;
    end else begin
      step <= {step[2:0], win_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      for (int s = 0; s < 3; s++) begin
        for (int x = -1; x <= 1; x++) begin
          grad_x[s][x + 1] <= tap(win_pix, slot_row(s), x + 1) - tap(win_pix, slot_row(s), x - 1);
          grad_y[s][x + 1] <= tap(win_pix, slot_row(s) + 1, x) - tap(win_pix, slot_row(s) - 1, x);
        end
      end
      grad_tag <= win_tag;
    end else if (step[0] || step[1]) begin
      grad_x[0] <= grad_x[1];
      grad_y[0] <= grad_y[1];
      grad_x[1] <= grad_x[2];
      grad_y[1] <= grad_y[2];
    end
  end

  // products of the row in slot 0
  logic        [19:0] product_xx [3];
  logic        [19:0] product_yy [3];
  logic signed [20:0] product_xy [3];

  always_ff @(posedge clk) begin
    if (|step[2:0]) begin
      for (int x = 0; x < 3; x++) begin
        product_xx[x] <= grad_x[0][x] * grad_x[0][x];
        product_yy[x] <= grad_y[0][x] * grad_y[0][x];
        product_xy[x] <= grad_x[0][x] * grad_y[0][x];
      end
    end
  end

  // row sums with column weights 1, 2, 1
  logic        [22:0] row_a;
  logic signed [23:0] row_b;
  logic        [22:0] row_c;

  always_comb begin
    row_a = 23'(product_xx[0]) + 23'(product_xx[2]) + (23'(product_xx[1]) << 1);
    row_b = 24'(product_xy[0]) + 24'(product_xy[2]) + (24'(product_xy[1]) <<< 1);
    row_c = 23'(product_yy[0]) + 23'(product_yy[2]) + (23'(product_yy[1]) << 1);
  end

  // row weights 1, 2, 1, the centre row doubled by the next step
  logic        [23:0] feedback_a;
  logic signed [24:0] feedback_b;
  logic        [23:0] feedback_c;

  always_comb begin
    feedback_a = 24'd0;
    feedback_b = 25'sd0;
    feedback_c = 24'd0;
    if (step[2]) begin
      feedback_a = ten_a << 1;
      feedback_b = ten_b <<< 1;
      feedback_c = ten_c << 1;
    end
    if (step[3]) begin
      feedback_a = ten_a;
      feedback_b = ten_b;
      feedback_c = ten_c;
    end
  end

  // the tensor outputs accumulate and are valid with ten_valid only
  always_ff @(posedge clk) begin
    if (|step[3:1]) begin
      ten_a <= feedback_a + 24'(row_a);
      ten_b <= feedback_b + 25'(row_b);
      ten_c <= feedback_c + 24'(row_c);
    end
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      ten_tag <= grad_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ten_valid <= 1'b0;
    end else begin
      ten_valid <= step[3];
    end
  end

  // the start state is random, so the assertions wait for a first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  window_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) win_valid |-> !(|step[2:0]));

endmodule
