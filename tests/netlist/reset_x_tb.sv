`timescale 1ns/1ps

module reset_x_tb;

  // clk runs at the period of the grade under test, which the check passes
  function automatic real period_plusarg();
    real value;
    if (!$value$plusargs("period_ns=%f", value) || value <= 0.0) begin
      $fatal(1, "no clk period: run with +period_ns=NS");
    end
    return value;
  endfunction
  real period_ns = period_plusarg();

  localparam int RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 10;
  localparam int QUIET_CYCLES = 200;
  localparam int PROBES = 1 + 8 + 8 * 10;
  localparam logic [31:0] IDCODE_VALUE = 32'h15C1A001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam int SHOWN = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [1:0]  in_type = 2'd0;
  logic [19:0] in_data = 20'd0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [79:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        host_trst_n;
  logic [7:0]  scan_out;

  vaslui dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_type   (in_type),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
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

  // the bench drives trst_n itself, so that its pulse is exactly the minimum
  vaslui_tap_host u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (host_trst_n),
    .tdo    (tdo)
  );

  // probes on the top's outputs and inside both levels
  reset_x_probe #(
    .WIDTH (4),
    .LABEL ("in_ready out_valid out_sof out_eol")
  ) u_reset_x_probe (
    .value ({in_ready, out_valid, out_sof, out_eol})
  );

  bind vaslui_slice reset_x_probe #(
    .WIDTH (6),
    .LABEL ("pix_ready row_taken row_done quad_valid idle bist_done")
  ) u_reset_x_probe (
    .value ({pix_ready, row_taken, row_done, quad_valid, idle, bist_done})
  );

  bind fakeram_256x64 reset_x_probe #(
    .WIDTH (3),
    .LABEL ("ce_in we_in clk")
  ) u_reset_x_probe (
    .value ({ce_in, ce_in === 1'b0 ? 1'b0 : we_in, clk})
  );

  bind fakeregfile_128x64 reset_x_probe #(
    .WIDTH (4),
    .LABEL ("wen_in ren_in wclk rclk")
  ) u_reset_x_probe (
    .value ({wen_in, ren_in, wclk, rclk})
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

  // samples a fifth of a period after each clock edge
  event sample;
  bit   armed = 1'b0;
  int   probes = 0;
  int   probe_samples = 0;
  int   strobes = 0;
  int   faults = 0;
  int   x_sites [string];
  int   x_shown = 0;

  always @(clk) begin
    #(period_ns / 5.0);
    if (armed) begin
      strobes++;
    end
    -> sample;
  end

  function automatic void report_x(input string where, input string name);
    x_sites[name]++;
    if (x_shown < SHOWN) begin
      $display("X at %0.3f ns: %s in %s", $realtime, name, where);
      x_shown++;
    end
  endfunction

  task automatic check_tap();
    logic [3:0]   captured;
    logic [127:0] data;
    u_tap.scan_ir(IR_IDCODE, captured);
    if ($isunknown(captured) || captured != 4'b0001) begin
      $display("FAIL tdo in Shift-IR gave %b, not 0001", captured);
      faults++;
    end
    u_tap.scan_dr(32, 128'd0, data);
    if ($isunknown(data[31:0]) || data[31:0] != IDCODE_VALUE) begin
      $display("FAIL tdo in Shift-DR gave IDCODE %h, not %h", data[31:0], IDCODE_VALUE);
      faults++;
    end
    else begin
      $display("IDCODE %h shifted out on tdo", data[31:0]);
    end
  endtask

  function automatic bit listed(input string name, input string list);
    string word = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (word == name) begin
          return 1'b1;
        end
        word = "";
      end
      else begin
        word = {word, list.substr(i, i)};
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int seed;
    real phase;
    string allowed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase = real'(1 + $urandom(seed) % 998) / 1000.0 * period_ns;

    // the design's assertions hold only once reset has passed, so they wait
    // for it like the probes
    $assertoff(0, dut);

    // both clocks run from an unknown state
    repeat (10) @(negedge clk);

    // trst_n for one tck period, released with tms high
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;

    // then rst_n for the minimum, at a seeded phase against clk
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    armed = 1'b1;
    $asserton(0, dut);

    check_tap();
    repeat (QUIET_CYCLES) @(negedge clk);
    armed = 1'b0;

    // every probe must have sampled at every strobe
    if (probes != PROBES) begin
      $display("FAIL %0d probes bound, %0d expected", probes, PROBES);
      faults++;
    end
    if (strobes == 0 || probe_samples != probes * strobes) begin
      $display("FAIL %0d probe samples for %0d probes at %0d strobes", probe_samples, probes, strobes);
      faults++;
    end

    // +x_allowed=NAME,NAME lists signals whose X is accepted
    if (!$value$plusargs("x_allowed=%s", allowed)) begin
      allowed = "";
    end
    foreach (x_sites[name]) begin
      string where;
      where = $sformatf("%0d probe%s", x_sites[name], x_sites[name] == 1 ? "" : "s");
      if (listed(name, allowed)) begin
        $display("X after reset: %s at %s, allowed", name, where);
      end
      else begin
        $display("FAIL X after reset: %s at %s", name, where);
        faults++;
      end
    end
    if (faults != 0) begin
      $error("reset check failed");
    end
    else begin
      $display("PASS no X outside the allowed list at %0d probes over %0d strobes after reset", probes, strobes);
    end
    $finish;
  end

endmodule
