module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_sel,
  input  logic [10:0] cfg_addr,
  input  logic [63:0] cfg_data,
  input  logic        first_taken,
  output logic [5:0]  coef_wr_en,
  output logic [7:0]  coef_wr_addr,
  output logic [63:0] coef_wr_data,
  output logic [47:0] thr_s,
  output logic [23:0] thr_k
);

  localparam logic [47:0] THR_S_RESET = {16'h8000, 16'h1000, 16'h0100};
  localparam logic [23:0] THR_K_RESET = {8'd192, 8'd128, 8'd64};

  logic load_s;
  logic load_k;

  // filter lane words, RAM 3g + k for group g = cfg_addr[2] and lane k = cfg_addr[1:0]
  // lane 3 selects no RAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wr_en <= 6'd0;
      load_s <= 1'b0;
      load_k <= 1'b0;
    end
    else begin
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < 3; k++) begin
          coef_wr_en[3*g+k] <= cfg_valid & cfg_sel == 2'd0 & cfg_addr[2] == 1'(g) & cfg_addr[1:0] == 2'(k);
        end
      end
      load_s <= cfg_valid & cfg_sel == 2'd1;
      load_k <= cfg_valid & cfg_sel == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      coef_wr_addr <= cfg_addr[10:3];
      coef_wr_data <= cfg_data;
    end
  end

  // threshold next values
  logic [47:0] next_s;
  logic [23:0] next_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_s <= THR_S_RESET;
    end
    else if (load_s) begin
      next_s <= coef_wr_data[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_k <= THR_K_RESET;
    end
    else if (load_k) begin
      next_k <= coef_wr_data[23:0];
    end
  end

  // copied when a frame's first row starts, so the next frame's writes cannot reach its first window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_s <= THR_S_RESET;
      thr_k <= THR_K_RESET;
    end
    else if (first_taken) begin
      thr_s <= next_s;
      thr_k <= next_k;
    end
  end

endmodule
