`timescale 1ns/1ps

module bist_slice_tb;

  // clk runs at the period of the grade under test, which the check passes
  function automatic real period_plusarg();
    real value;
    if (!$value$plusargs("period_ns=%f", value) || value <= 0.0) begin
      $fatal(1, "no clk period: run with +period_ns=NS");
    end
    return value;
  endfunction
  real period_ns = period_plusarg();

  localparam int RUN_LIMIT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [9:0]  bist_fail;
  logic [39:0] quad_data;
  logic        scan_out;

  vaslui_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (1'b0),
    .pix_ready  (),
    .pix_slot   (3'd0),
    .pix_col    (9'd0),
    .pix_wide   (1'b0),
    .pix_data   (40'd0),
    .row_valid  (1'b0),
    .row_slots  (15'd0),
    .row_count  (9'd0),
    .row_first  (1'b0),
    .row_taken  (),
    .row_done   (),
    .quad_valid (),
    .quad_data  (quad_data),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_sel    (2'd0),
    .cfg_addr   (11'd0),
    .cfg_data   (64'd0),
    .hold       (1'b0),
    .flush      (1'b0),
    .idle       (),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  // the halves are whole picoseconds that add up to the period
  initial begin
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  int faults = 0;

  function automatic void fail(input string message);
    faults++;
    $display("FAIL %s", message);
  endfunction

  initial begin
    logic [9:0] expected;
    int         expect_fail;
    int         cycles;

    // +expect_fail=M names the one macro that a faulty model makes fail
    expected = '0;
    if ($value$plusargs("expect_fail=%d", expect_fail)) begin
      expected[expect_fail] = 1'b1;
    end
    $assertoff(0, dut);

    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $asserton(0, dut);

    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;

    // done falls with the start, through the port register
    cycles = 0;
    while (bist_done !== 1'b0 && cycles < 8) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_done !== 1'b0) begin
      fail($sformatf("bist_done is %b %0d cycles after bist_start", bist_done, cycles));
    end

    cycles = 0;
    while (bist_done !== 1'b1 && cycles < RUN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("no bist_done within %0d cycles", RUN_LIMIT));
    end
    else if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %b after %0d cycles, expected %b", bist_fail, cycles, expected));
    end
    else begin
      $display("bist_done after %0d cycles, bist_fail %b", cycles, bist_fail);
    end

    if (faults != 0) begin
      $error("BIST of the slice failed");
    end
    else begin
      $display("PASS BIST of the slice, %s", expected == '0 ? "no macro failing" : "exactly the faulty macro failing");
    end
    $finish;
  end

endmodule
