`timescale 1ns/1ps

module vaslui_tap_host (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam int TCK_HALF_PS = 5000;

  // counters the bench aligns its own events to
  int unsigned capture_count = 0;
  realtime     capture_time = 0;
  int unsigned update_count = 0;
  realtime     update_time = 0;

  bit busy = 0;
  bit in_reset_state = 0;

  // tdo may only change on a falling edge of tck
  int unsigned tdo_misplaced = 0;
  bit          tdo_judged = 0;
  realtime     fall_time = 0;

  always @(tdo) begin
    if (tdo_judged && trst_n && $realtime != fall_time) begin
      tdo_misplaced++;
    end
  end

  // tck runs from a seeded start phase, and the bench can stop it low
  bit tck_stopped = 0;

  initial begin
    int seed;
    int phase_ps;
    tck = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase_ps = 100 + int'($urandom(seed) % 4800);
    #(real'(phase_ps) / 1000.0);
    forever begin
      #(real'(TCK_HALF_PS) / 1000.0) tck = 1'b1;
      #(real'(TCK_HALF_PS) / 1000.0);
      fall_time = $realtime;
      tck = 1'b0;
      wait (!tck_stopped);
    end
  end

  task automatic stop_tck();
    tck_stopped = 1'b1;
    @(negedge tck);
  endtask

  task automatic start_tck();
    tck_stopped = 1'b0;
  endtask

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    in_reset_state = 1'b1;
  end

  task automatic acquire();
    while (busy) begin
      @(negedge tck);
    end
    busy = 1'b1;
  endtask

  task automatic release_port();
    busy = 1'b0;
  endtask

  // one tck period: drive on the falling edge, sample tdo before the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic go_idle();
    logic unused;
    if (in_reset_state) begin
      step(1'b0, 1'b0, unused);
      in_reset_state = 1'b0;
    end
  endtask

  // five ones reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    logic unused;
    acquire();
    repeat (5) begin
      step(1'b1, 1'b0, unused);
    end
    in_reset_state = 1'b1;
    release_port();
  endtask

  task automatic assert_trst();
    tms = 1'b1;
    trst_n = 1'b0;
  endtask

  // tms stays high while trst_n is released, so the port rests in Test-Logic-Reset
  task automatic free_trst();
    trst_n = 1'b1;
    @(negedge tck);
    @(negedge tck);
    in_reset_state = 1'b1;
    tdo_judged = 1'b1;
    release_port();
  endtask

  task automatic pulse_trst(input int periods);
    acquire();
    @(negedge tck);
    assert_trst();
    repeat (periods) begin
      @(negedge tck);
    end
    free_trst();
  endtask

  // trst_n at once, even while a scan is ending
  task automatic pulse_trst_now(input int periods);
    assert_trst();
    acquire();
    tms = 1'b1;
    repeat (periods) begin
      @(negedge tck);
    end
    free_trst();
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic out_bit;
    acquire();
    go_idle();
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    release_port();
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    logic out_bit;
    acquire();
    go_idle();
    data_out = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    capture_time = $realtime;
    capture_count++;
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    step(1'b1, 1'b0, unused);

    // the update register loads on this falling edge
    @(negedge tck);
    update_time = $realtime;
    update_count++;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
    release_port();
  endtask

endmodule
