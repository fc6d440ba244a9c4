`timescale 1ns/1ps

module tb_tap;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        bist_request;
  logic        bist_done_clk;
  logic [79:0] bist_fail_clk;
  logic [6:0]  errors;
  logic [7:0]  hold;
  logic [7:0]  flush;
  logic [7:0]  bist_start;
  logic [7:0]  bist_done;
  logic [79:0] bist_fail;
  logic        spine_flush;
  logic        bist_busy;

  int passed = 0;
  int failed = 0;
  int seed = 1;
  int run_cycles = 400;
  int runs;
  logic [79:0] pattern;

  always #0.4715 clk = ~clk;
  always #5 tck = ~tck;

  tap dut_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_request  (bist_request),
    .bist_done_clk (bist_done_clk),
    .bist_fail_clk (bist_fail_clk),
    .errors_clk    (errors)
  );

  row_seq dut_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_load        (1'b0),
    .frame_free        (),
    .frame_half        (8'd8),
    .frame_height      (12'd4),
    .frame_strength    (48'd0),
    .frame_coherence   (24'd0),
    .load_busy         (1'b0),
    .load_grant        (),
    .line_start        (1'b0),
    .line_slot         (3'd0),
    .line_parity       (1'b0),
    .line_frame_first  (1'b0),
    .line7_begun       (1'b0),
    .cut_valid         (1'b0),
    .cut_lines         (12'd0),
    .slot_free         (),
    .command_cfg_valid (),
    .command_cfg_sel   (),
    .command_cfg_data  (),
    .command_row_valid (),
    .command_row_slots (),
    .command_row_half  (),
    .command_row_first (),
    .row_taken         (8'd0),
    .row_done          (8'd0),
    .idle              (8'hFF),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .hold              (hold),
    .flush             (flush),
    .bist_start        (bist_start),
    .spine_flush       (spine_flush),
    .bist_busy         (bist_busy),
    .out_busy          (1'b0),
    .bist_request      (bist_request),
    .bist_done_clk     (bist_done_clk),
    .bist_fail_clk     (bist_fail_clk)
  );

  // slices' memory test ports: a fixed run, then a fail pattern
  int remaining [8];

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        remaining[s] <= 0;
      end
      else if (bist_start[s]) begin
        bist_done[s] <= 1'b0;
        remaining[s] <= run_cycles + 13 * s;
        if (s == 0) begin
          runs <= runs + 1;
        end
      end
      else if (remaining[s] > 1) begin
        remaining[s] <= remaining[s] - 1;
      end
      else if (remaining[s] == 1) begin
        remaining[s] <= 0;
        bist_done[s] <= 1'b1;
        bist_fail[10*s +: 10] <= pattern[10*s +: 10];
      end
    end
  end

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $error("check failed: %s", name);
    end
  endtask

  // host side, driven on the falling edge and read after it
  task automatic clock_tms(input logic value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  task automatic goto_idle();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < 4; i++) begin
      @(negedge tck);
      tdi = code[i];
      tms = i == 3;
      @(posedge tck);
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = i == length - 1;
      #1;
      data_out[i] = tdo;
      @(posedge tck);
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic read_status(output logic [80:0] status);
    logic [127:0] value;
    shift_ir(4'b0011);
    shift_dr(81, '0, value);
    status = value[80:0];
  endtask

  task automatic write_ctrl(input logic bit_value);
    logic [127:0] value;
    shift_ir(4'b0010);
    shift_dr(1, {127'd0, bit_value}, value);
  endtask

  initial begin
    logic [127:0] value;
    logic [80:0]  status;
    int           polls;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pattern = {$urandom, $urandom, $urandom};
    errors = 7'b0;
    runs = 0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    goto_idle();

    // identification and bypass
    shift_dr(32, '0, value);
    check("idcode after reset", value[31:0] == 32'h15C1A001);
    shift_ir(4'b0001);
    shift_dr(32, '0, value);
    check("idcode", value[31:0] == 32'h15C1A001);
    shift_ir(4'b1111);
    shift_dr(8, 128'hA5, value);
    check("bypass", value[7:0] == 8'h4A);
    shift_ir(4'b0110);
    shift_dr(8, 128'h3C, value);
    check("unknown code is bypass", value[7:0] == 8'h78);

    // sticky error flags cross one by one
    errors = 7'b1010011;
    repeat (4) @(posedge tck);
    shift_ir(4'b0100);
    shift_dr(7, '0, value);
    check("error status", value[6:0] == 7'b1010011);

    // a run from the request edge to done and the fail bits
    write_ctrl(1'b1);
    read_status(status);
    check("done low while running", status[0] == 1'b0);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 50);
    check("done", status[0] == 1'b1);
    check("fail bits", status[80:1] == pattern);
    check("slices held and flushed", runs == 1);

    // rst_n keeps done and fail; writing 1 again does not start a run
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    write_ctrl(1'b1);
    repeat (100) @(posedge clk);
    read_status(status);
    check("reset keeps status", status == {pattern, 1'b1} && runs == 1);

    // a second run needs 0 then 1, and a reset cut short never sets done
    pattern = ~pattern;
    run_cycles = 30000;
    write_ctrl(1'b0);
    write_ctrl(1'b1);
    read_status(status);
    check("start clears status", status == '0);
    repeat (100) @(posedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (40000) @(posedge clk);
    read_status(status);
    check("run cut by reset", status[0] == 1'b0 && runs == 2 && !bist_done_clk);
    run_cycles = 400;

    // a full second run, then trst_n clears the TAP side
    write_ctrl(1'b0);
    write_ctrl(1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 50);
    check("second run", status == {pattern, 1'b1} && runs == 3);
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    goto_idle();
    read_status(status);
    check("trst clears status", status == '0);
    shift_ir(4'b0010);
    shift_dr(1, '0, value);
    check("trst clears request", value[0] == 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3000000;
    $error("watchdog");
    $finish;
  end

endmodule
