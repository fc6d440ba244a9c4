`timescale 1ns/1ps

module bist_tap_tb;

  // clk runs at the period of the grade under test, which the check passes
  function automatic real period_plusarg();
    real value;
    if (!$value$plusargs("period_ns=%f", value) || value <= 0.0) begin
      $fatal(1, "no clk period: run with +period_ns=NS");
    end
    return value;
  endfunction
  real period_ns = period_plusarg();

  localparam logic [31:0] IDCODE_VALUE = 32'h15C1A001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam int STATUS_BITS = 81;
  localparam int POLL_LIMIT = 30;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_ready;
  logic        out_valid;
  logic [79:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic [7:0]  scan_out;

  vaslui dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_type   (2'd0),
    .in_data   (20'd0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  vaslui_tap_host u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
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

  // rising edges of tck, counted with a nonblocking update so that a read at
  // an edge sees the count before it
  int unsigned tck_edges = 0;
  int unsigned capture_edge = 0;

  always @(posedge tck) begin
    tck_edges <= tck_edges + 1;
  end

  // the host enters Capture-DR on this edge, and the register captures on the next
  always @(u_tap.capture_count) begin
    capture_edge = tck_edges + 2;
  end

  // with in_valid at 0, in_ready is low for exactly the cycles of the run, one
  // edge behind the core's own state; it is sampled on the falling edge, clear
  // of the flops
  bit          watching = 1'b0;
  logic        ready_before;
  int unsigned ready_low = 0;
  int unsigned ready_falls = 0;
  int unsigned ready_unknown = 0;

  always @(negedge clk) begin
    if (watching) begin
      if (in_ready === 1'b0) begin
        ready_low++;
        if (ready_before === 1'b1) begin
          ready_falls++;
        end
      end
      else if (in_ready !== 1'b1) begin
        ready_unknown++;
      end
      ready_before = in_ready;
    end
  end

  function automatic void fail(input string message);
    faults++;
    $display("FAIL %s", message);
  endfunction

  initial begin
    logic [3:0]   captured;
    logic [127:0] data;
    logic [80:0]  expected;
    int           expect_fail;
    int           polls;
    int unsigned  request_edge;

    // +expect_fail=N names the one BIST_STATUS bit that a faulty macro sets
    expected = '0;
    expected[0] = 1'b1;
    if ($value$plusargs("expect_fail=%d", expect_fail)) begin
      expected[expect_fail] = 1'b1;
    end
    $assertoff(0, dut);

    // trst_n is low from the start; rst_n for two cycles after it
    u_tap.pulse_trst(1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    $asserton(0, dut);

    u_tap.scan_ir(IR_IDCODE, captured);
    u_tap.scan_dr(32, 128'd0, data);
    if (captured !== 4'b0001 || data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %h (IR capture %b), expected %h", data[31:0], captured, IDCODE_VALUE));
    end
    else begin
      $display("IDCODE %h", data[31:0]);
    end

    // a start needs the request written 0, then 1
    u_tap.scan_ir(IR_BIST_CTRL, captured);
    u_tap.scan_dr(1, 128'd0, data);
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready is %b before BIST", in_ready));
    end
    ready_before = in_ready;
    watching = 1'b1;
    u_tap.scan_dr(1, 128'd1, data);
    request_edge = tck_edges + 1;

    u_tap.scan_ir(IR_BIST_STATUS, captured);
    polls = 0;
    do begin
      u_tap.scan_dr(STATUS_BITS, 128'd0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < POLL_LIMIT);
    watching = 1'b0;

    if (data[0] !== 1'b1) begin
      fail($sformatf("BIST_STATUS showed no done after %0d reads", polls));
    end
    else if (data[80:0] !== expected) begin
      fail($sformatf("BIST_STATUS %h after %0d reads, expected %h", data[80:0], polls, expected));
      for (int bit_index = 1; bit_index < STATUS_BITS; bit_index++) begin
        if (data[bit_index] !== expected[bit_index]) begin
          $display("  slice %0d macro %0d: fail %b, expected %b", (bit_index - 1) / 10, (bit_index - 1) % 10,
                   data[bit_index], expected[bit_index]);
        end
      end
    end
    else begin
      $display("BIST_STATUS done after %0d reads, fail bits %h", polls, data[80:1]);
    end

    // done must come after exactly one stretch of in_ready low
    if (data[0] === 1'b1) begin
      if (ready_falls != 1 || ready_unknown != 0 || ready_before !== 1'b1) begin
        fail($sformatf("in_ready fell %0d times, was unknown in %0d cycles and is %b at done", ready_falls,
                       ready_unknown, ready_before));
      end
      else begin
        $display("BIST took %0d clk cycles (in_ready low) and %0d tck cycles (BIST_CTRL update to the capture of done)",
                 ready_low, capture_edge - request_edge);
      end
    end

    if (faults != 0) begin
      $error("BIST through the TAP failed");
    end
    else begin
      $display("PASS BIST through the TAP, %s", expected[80:1] == '0 ? "no macro failing" : "exactly the faulty macro failing");
    end
    $finish;
  end

endmodule
