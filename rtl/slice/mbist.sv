module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_start,
  output logic             bist_sel,
  output logic             lb_ren,
  output logic             lb_wen,
  output logic [6:0]       lb_raddr,
  output logic [6:0]       lb_waddr,
  output logic [63:0]      lb_wd,
  output logic [63:0]      lb_wmask,
  input  logic [3:0][63:0] lb_rd_data,
  output logic             coef_ce,
  output logic             coef_we,
  output logic [7:0]       coef_addr,
  output logic [63:0]      coef_wd,
  input  logic [5:0][63:0] coef_rd_data,
  output logic             bist_done,
  output logic [9:0]       bist_fail
);

  // march elements
  localparam logic [2:0] W0_UP = 3'd0;
  localparam logic [2:0] R0W1_UP = 3'd1;
  localparam logic [2:0] R1W0_UP = 3'd2;
  localparam logic [2:0] R0W1_DOWN = 3'd3;
  localparam logic [2:0] R1W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP = 3'd5;
  localparam logic [2:0] MASKED_UP = 3'd6;
  localparam logic [2:0] FINISHED = 3'd7;

  localparam logic [63:0] SLOT_PATTERN = 64'h0003_FF00_3FF0_03FF;

  logic            bist_clk;
  logic            running;
  logic            start;
  logic            finish;

  logic [1:0][2:0] elem;
  logic [1:0][7:0] addr;
  logic [1:0]      step;
  logic [1:0]      down;
  logic [1:0]      op_read;
  logic [1:0]      op_write;
  logic [1:0]      op_one;
  logic [1:0]      expect_one;

  logic            lb_one;
  logic            lb_masked;
  logic            lb_expect_one;
  logic            coef_one;
  logic            coef_expect_one;
  logic            lb_check;
  logic            lb_check_one;
  logic            lb_check_pattern;
  logic            coef_check;
  logic            coef_check_one;
  logic [63:0]     lb_expect;
  logic [63:0]     coef_expect;
  logic [9:0]      miss;

  // engine clock
  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (running | bist_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  assign start = bist_start & ~running;
  assign finish = running & elem[0] == FINISHED & elem[1] == FINISHED & ~lb_ren & ~lb_wen & ~coef_ce & ~lb_check & ~coef_check;

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
    end
    else if (finish) begin
      running <= 1'b0;
    end
  end

  assign bist_sel = running;

  // address engines, 0 for the line buffers and 1 for the filter RAMs
  for (genvar e = 0; e < 2; e++) begin : g_engine
    localparam logic [7:0] LAST_ADDR = e == 0 ? 8'd127 : 8'd255;
    localparam logic [2:0] LAST_ELEM = e == 0 ? MASKED_UP : R0_UP;

    logic       pair;
    logic       last_addr;
    logic [7:0] addr_next;

    assign pair = elem[e] != W0_UP & elem[e] != R0_UP;
    assign last_addr = down[e] ? addr[e] == 8'd0 : addr[e] == LAST_ADDR;
    assign addr_next = down[e] ? addr[e] - 8'd1 : addr[e] + 8'd1;

    always_ff @(posedge bist_clk) begin
      if (!rst_n) begin
        elem[e] <= FINISHED;
        addr[e] <= 8'd0;
        step[e] <= 1'b0;
        down[e] <= 1'b0;
      end
      else if (start) begin
        elem[e] <= W0_UP;
        addr[e] <= 8'd0;
        step[e] <= 1'b0;
        down[e] <= 1'b0;
      end
      else if (elem[e] != FINISHED && pair && !step[e]) begin
        step[e] <= 1'b1;
      end
      else if (elem[e] != FINISHED && !last_addr) begin
        step[e] <= 1'b0;
        addr[e] <= addr_next;
      end
      else if (elem[e] != FINISHED) begin
        step[e] <= 1'b0;
        elem[e] <= elem[e] == LAST_ELEM ? FINISHED : elem[e] + 3'd1;
        down[e] <= elem[e] == R1W0_UP || elem[e] == R0W1_DOWN;
        addr[e] <= elem[e] == R1W0_UP || elem[e] == R0W1_DOWN ? LAST_ADDR : 8'd0;
      end
    end

    // operations; the masked element writes first and reads second
    assign op_read[e] = elem[e] == MASKED_UP ? step[e] : elem[e] != W0_UP & elem[e] != FINISHED & ~step[e];
    assign op_write[e] = elem[e] == MASKED_UP ? ~step[e] : elem[e] == W0_UP | (elem[e] != FINISHED & step[e]);
    assign op_one[e] = elem[e] == R0W1_UP | elem[e] == R0W1_DOWN | elem[e] == MASKED_UP;
    assign expect_one[e] = elem[e] == R1W0_UP | elem[e] == R1W0_DOWN;
  end

  // macro operations, registered
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      lb_ren <= 1'b0;
      lb_wen <= 1'b0;
      coef_ce <= 1'b0;
      coef_we <= 1'b0;
    end
    else begin
      lb_ren <= op_read[0];
      lb_wen <= op_write[0];
      coef_ce <= op_read[1] | op_write[1];
      coef_we <= op_write[1];
    end
  end

  always_ff @(posedge bist_clk) begin
    lb_raddr <= addr[0][6:0];
    lb_waddr <= addr[0][6:0];
    lb_one <= op_one[0];
    lb_masked <= elem[0] == MASKED_UP;
    lb_expect_one <= expect_one[0];
    coef_addr <= addr[1];
    coef_one <= op_one[1];
    coef_expect_one <= expect_one[1];
  end

  assign lb_wd = {64{lb_one}};
  assign lb_wmask = lb_masked ? SLOT_PATTERN : {64{1'b1}};
  assign coef_wd = {64{coef_one}};

  // compare the word read one cycle earlier
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      lb_check <= 1'b0;
      coef_check <= 1'b0;
    end
    else begin
      lb_check <= lb_ren;
      coef_check <= coef_ce & ~coef_we;
    end
  end

  always_ff @(posedge bist_clk) begin
    lb_check_one <= lb_expect_one;
    lb_check_pattern <= lb_masked;
    coef_check_one <= coef_expect_one;
  end

  assign lb_expect = lb_check_pattern ? SLOT_PATTERN : {64{lb_check_one}};
  assign coef_expect = {64{coef_check_one}};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      miss[b] = lb_check & lb_rd_data[b] != lb_expect;
    end
    for (int r = 0; r < 6; r++) begin
      miss[4+r] = coef_check & coef_rd_data[r] != coef_expect;
    end
  end

  // results, cleared by reset too so that they are known from power-up; the spine keeps the last
  // result through rst_n for the TAP
  always_ff @(posedge bist_clk) begin
    if (!rst_n || start) begin
      bist_fail <= 10'd0;
    end
    else begin
      bist_fail <= bist_fail | miss;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (!rst_n || start) begin
      bist_done <= 1'b0;
    end
    else if (finish) begin
      bist_done <= 1'b1;
    end
  end

endmodule
