module tb_mbist;

  localparam logic [63:0] SLOT_PATTERN = 64'h0003_FF00_3FF0_03FF;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             bist_start = 1'b0;
  logic             bist_sel;
  logic             lb_ren;
  logic             lb_wen;
  logic [6:0]       lb_raddr;
  logic [6:0]       lb_waddr;
  logic [63:0]      lb_wd;
  logic [63:0]      lb_wmask;
  logic [3:0][63:0] lb_rd_data;
  logic             coef_ce;
  logic             coef_we;
  logic [7:0]       coef_addr;
  logic [63:0]      coef_wd;
  logic [5:0][63:0] coef_rd_data;
  logic             bist_done;
  logic [9:0]       bist_fail;
  logic [9:0]       want_fail;
  int               errors = 0;
  int               cycles;
  bit               stuck_lb;
  bit               stuck_coef;
  bit               check_content = 1'b0;

  always #5 clk = ~clk;

  mbist u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .bist_start   (bist_start),
    .bist_sel     (bist_sel),
    .lb_ren       (lb_ren),
    .lb_wen       (lb_wen),
    .lb_raddr     (lb_raddr),
    .lb_waddr     (lb_waddr),
    .lb_wd        (lb_wd),
    .lb_wmask     (lb_wmask),
    .lb_rd_data   (lb_rd_data),
    .coef_ce      (coef_ce),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wd      (coef_wd),
    .coef_rd_data (coef_rd_data),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  for (genvar b = 0; b < 4; b++) begin : g_lb
    lb_ram u_lb (
      .clk        (clk),
      .scan_en    (1'b0),
      .rd_en      (1'b0),
      .rd_addr    (7'd0),
      .rd_data    (lb_rd_data[b]),
      .wr_en      (1'b0),
      .wr_addr    (7'd0),
      .wr_data    (64'd0),
      .wr_mask    (64'd0),
      .bist_sel   (bist_sel),
      .bist_ren   (lb_ren),
      .bist_wen   (lb_wen),
      .bist_raddr (lb_raddr),
      .bist_waddr (lb_waddr),
      .bist_wd    (lb_wd),
      .bist_wmask (lb_wmask)
    );

    // the last element leaves slots 0, 2 and 4 at ones
    always @(posedge clk) begin
      if (check_content && !stuck_lb) begin
        for (int a = 0; a < 128; a++) begin
          if (u_lb.u_ram.mem[a] !== SLOT_PATTERN) begin
            $display("ERROR bank %0d word %0d holds %h after the run", b, a, u_lb.u_ram.mem[a]);
            errors++;
          end
        end
      end
    end
  end

  for (genvar r = 0; r < 6; r++) begin : g_coef
    coef_ram u_coef (
      .clk       (clk),
      .scan_en   (1'b0),
      .rd_en     (1'b0),
      .rd_addr   (8'd0),
      .wr_en     (1'b0),
      .wr_addr   (8'd0),
      .wr_data   (64'd0),
      .bist_sel  (bist_sel),
      .bist_ce   (coef_ce),
      .bist_we   (coef_we),
      .bist_addr (coef_addr),
      .bist_wd   (coef_wd),
      .rd_data   (coef_rd_data[r])
    );
  end

  // damaged cells: bank 2 word 77 bit 41 stuck at 0, filter RAM 4 word 200 bit 7 stuck at 1
  always @(negedge clk) begin
    if (stuck_lb) begin
      g_lb[2].u_lb.u_ram.mem[77][41] = 1'b0;
    end
    if (stuck_coef) begin
      g_coef[4].u_coef.u_ram.mem[200][7] = 1'b1;
    end
  end

  // no macro sees a read and a write of one word on one edge
  always @(posedge clk) begin
    if (lb_ren && lb_wen && lb_raddr == lb_waddr) begin
      $display("ERROR line-buffer read and write of word %0d on one edge", lb_raddr);
      errors++;
    end
  end

  // inputs change on the falling edge, away from the gated clocks' rising edges
  task automatic pulse_start();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run(output int length);
    pulse_start();
    length = 1;
    while (bist_done !== 1'b1 && length < 10000) begin
      @(posedge clk);
      length++;
    end
  endtask

  task automatic expect_result(string what, logic [9:0] fail);
    if (bist_done !== 1'b1 || bist_fail !== fail) begin
      $display("ERROR %s: done %b fail %b, expected fail %b", what, bist_done, bist_fail, fail);
      errors++;
    end
  endtask

  initial begin
    stuck_lb = $test$plusargs("stuck_lb");
    stuck_coef = $test$plusargs("stuck_coef");
    want_fail = $test$plusargs("expect_pass") ? 10'd0 : {1'b0, stuck_coef, 5'd0, stuck_lb, 2'd0};
    reset_pulse();

    // a whole run
    run(cycles);
    expect_result("first run", want_fail);
    check_content <= 1'b1;
    @(posedge clk);
    check_content <= 1'b0;

    // rst_n clears the slice's own done and fail; the spine keeps its copy
    reset_pulse();
    if (bist_done !== 1'b0 || bist_fail !== 10'd0) begin
      $display("ERROR after rst_n: done %b fail %b, expected both clear", bist_done, bist_fail);
      errors++;
    end

    // rst_n cuts a run short, done stays low, a new start runs in full
    pulse_start();
    repeat (700) @(posedge clk);
    reset_pulse();
    repeat (3000) @(posedge clk);
    if (bist_done !== 1'b0 || bist_sel !== 1'b0) begin
      $display("ERROR run cut by rst_n: done %b sel %b", bist_done, bist_sel);
      errors++;
    end
    begin
      int again;
      fork
        run(again);
        begin
          repeat (900) @(posedge clk);
          pulse_start();
        end
      join
      if (again != cycles) begin
        $display("ERROR second run took %0d cycles, a start during the run was not ignored", again);
        errors++;
      end
    end
    expect_result("second run", want_fail);

    $display("mbist: run of %0d cycles from bist_start to bist_done, fail %b, %0d errors", cycles, bist_fail, errors);
    if (errors != 0) begin
      $fatal(1, "mbist test failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "mbist test timed out");
  end

endmodule
