`timescale 1ns/1ps

module vaslui_tb;

  localparam int IN_DEPTH = 1 << 18;
  localparam int OUT_DEPTH = 1 << 18;
  localparam int ERR_DEPTH = 1024;

  localparam logic [31:0] IDCODE_VALUE = 32'h15C1A001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_ERROR_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int RESET_MIN_CYCLES = 2;
  localparam int ENTER_RESET_CYCLES = 5;
  localparam int LEAVE_RESET_CYCLES = 4;

  // the BIST start reaches the clk side within the synchronizer, the edge
  // detector and the half tck period in which Update-DR may load
  localparam int BIST_START_CYCLES = 20;
  localparam int BIST_DRAIN_CYCLES = 150;
  localparam longint BIST_TIMEOUT_CYCLES = 200000;
  localparam longint PROGRESS_LIMIT_CYCLES = 40000;
  localparam int BIST_RUN_CYCLES = 2600;

  // ports
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [1:0]  in_type;
  logic [19:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [79:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  vaslui_tap_host u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // run options
  string test_name;
  string case_name;
  int    seed = 0;
  real   period_ns;
  int    period_ps = 0;

  // set by the clock generator itself, so that it is current for every process the edge wakes
  realtime fall_time = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    clk = 1'b0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      fall_time = $realtime;
      clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the drivers change inputs on falling edges only
  task automatic align_to_clock();
    if (clk !== 1'b0 || $realtime != fall_time) begin
      @(negedge clk);
    end
  endtask

  // results
  int errors = 0;
  int case_faults = 0;
  longint progress_cycle = 0;

  task automatic finish_run();
    errors += case_faults;
    if (u_tap.tdo_misplaced != 0) begin
      errors++;
      $display("BENCH FAIL tdo changed %0d times away from a falling edge of tck", u_tap.tdo_misplaced);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic int longest(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // case files
  logic [23:0] in_words [IN_DEPTH];
  logic [87:0] out_words [OUT_DEPTH];
  logic [8:0]  err_words [ERR_DEPTH];
  int in_length = 0;
  int out_length = 0;
  int event_boundaries = 0;
  int drain_points = 0;
  int err_length = 0;
  int case_beats = 0;

  task automatic load_case(input string name);
    string in_path;
    string out_path;
    string err_path;
    int segments;

    in_path = {"tests/cases/", name, ".top.in.hex"};
    out_path = {"tests/cases/", name, ".top.out.hex"};
    err_path = {"tests/cases/", name, ".top.err.hex"};

    // fill words of no valid kind, so that a missing or short file shows
    for (int i = 0; i < IN_DEPTH; i++) begin
      in_words[i] = 24'h800000;
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_words[i] = {4'h7, 84'd0};
    end
    $readmemh(in_path, in_words);
    $readmemh(out_path, out_words);

    in_length = -1;
    event_boundaries = 0;
    drain_points = 0;
    for (int i = 0; i < IN_DEPTH && in_length < 0; i++) begin
      case (in_words[i][23:22])
        2'd0: begin
        end
        2'd1: begin
          case (in_words[i][19:16])
            4'd1, 4'd2, 4'd5: event_boundaries++;
            4'd3: drain_points++;
            4'd4: begin
            end
            default: fail($sformatf("%s line %0d: unknown event code %0d", in_path, i + 1, in_words[i][19:16]));
          endcase
          // a reset below the minimum is a fault of the case; it runs at the minimum
          if (in_words[i][19:16] inside {4'd1, 4'd5} && int'(in_words[i][15:0]) < RESET_MIN_CYCLES) begin
            case_faults++;
            $display("BENCH FAIL %s line %0d: rst_n event of %0d cycles, below the minimum of %0d",
                     in_path, i + 1, in_words[i][15:0], RESET_MIN_CYCLES);
          end
        end
        2'd3: in_length = i;
        default: begin
          fail($sformatf("%s is missing or has no end word before line %0d", in_path, i + 1));
          in_length = 0;
        end
      endcase
    end
    if (in_length <= 0) begin
      fail($sformatf("%s holds no input", in_path));
    end

    out_length = -1;
    segments = 0;
    case_beats = 0;
    for (int i = 0; i < OUT_DEPTH && out_length < 0; i++) begin
      case (out_words[i][87:84])
        4'd0: case_beats++;
        4'd1: segments++;
        4'd15: out_length = i;
        default: begin
          fail($sformatf("%s is missing or has no end word before line %0d", out_path, i + 1));
          out_length = 0;
        end
      endcase
    end
    if (case_beats == 0) begin
      fail($sformatf("%s holds no expected beat", out_path));
    end
    if (segments != event_boundaries) begin
      fail($sformatf("%s has %0d segment boundaries for %0d reset and BIST events", out_path, segments, event_boundaries));
    end

    err_length = 0;
    for (int i = 0; i < ERR_DEPTH; i++) begin
      err_words[i] = 9'h1FF;
    end
    $readmemh(err_path, err_words);
    while (err_length < ERR_DEPTH && err_words[err_length] != 9'h1FF) begin
      err_length++;
    end
    if (err_length != drain_points) begin
      fail($sformatf("%s holds %0d values for %0d drain points", err_path, err_length, drain_points));
    end
    $display("case %s: %0d input words, %0d expected beats, %0d events with a boundary, %0d drain points",
             name, in_length, case_beats, event_boundaries, drain_points);
    if (errors != 0) begin
      finish_run();
    end
  endtask

  task automatic load_and_play(input string name);
    load_case(name);
    power_up();
    play_case();
  endtask

  // output side
  typedef enum int {READY_ALWAYS, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode;
  bit          judging = 0;
  bit          output_barred = 0;
  string       barred_reason;
  bit          hold_rule_paused = 0;
  int          out_index = 0;
  int          segment = 0;
  int          segment_beat = 0;
  int          row_in_segment = 0;
  int          frame_in_segment = 0;
  int          beat_in_row = 0;
  longint      beats_received = 0;
  longint      quiet_cycles = 0;
  longint      long_stall_at = 0;
  bit          long_stall_done = 0;
  int          stall_left = 0;
  int          ready_left = 0;
  bit          offered_before = 0;
  logic [81:0] offered_beat;

  longint eol_cycle [$];
  realtime eol_time [$];
  longint eol_beats [$];
  int     eol_segment [$];
  longint sof_beats [$];

  function automatic void take_beat();
    logic [87:0] expected;
    logic [81:0] seen;
    string differ;

    expected = out_words[out_index];
    seen = {out_sof, out_eol, out_data};
    beats_received++;
    progress_cycle = cycle;
    if (out_sof) begin
      sof_beats.push_back(beats_received);
    end
    if (out_eol) begin
      eol_cycle.push_back(cycle);
      eol_time.push_back($realtime);
      eol_beats.push_back(beats_received);
      eol_segment.push_back(segment);
    end

    if (expected[87:84] != 4'd0) begin
      fail($sformatf("beat after the end of segment %0d: sof %b eol %b data %h", segment, out_sof, out_eol, out_data));
      return;
    end

    if (expected[81] && segment_beat != 0) begin
      frame_in_segment++;
      row_in_segment = 0;
    end

    if (expected[81:0] !== seen) begin
      differ = "";
      for (int p = 0; p < 8; p++) begin
        if (expected[10 * p +: 10] !== seen[10 * p +: 10]) begin
          differ = {differ, $sformatf(" q%0d.ph%0d=%0d/%0d", p / 4, p % 4, seen[10 * p +: 10], expected[10 * p +: 10])};
        end
      end
      fail($sformatf("segment %0d beat %0d (frame %0d row %0d, stripe %0d, pair %0d): got sof %b eol %b, expected sof %b eol %b;%s (got/expected)",
                     segment, segment_beat, frame_in_segment, row_in_segment, beat_in_row % 8, beat_in_row / 8,
                     out_sof, out_eol, expected[81], expected[80], differ));
    end

    out_index++;
    segment_beat++;
    if (expected[80]) begin
      row_in_segment++;
      beat_in_row = 0;
    end else begin
      beat_in_row++;
    end
  endfunction

  function automatic bit choose_ready();
    if (ready_mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (!long_stall_done && beats_received >= long_stall_at) begin
      long_stall_done = 1'b1;
      stall_left = random_range(2000, 2600);
      ready_left = 0;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (ready_left > 0) begin
      ready_left--;
      return 1'b1;
    end
    if ($urandom % 2 == 0) begin
      ready_left = random_range(1, 48);
      return 1'b1;
    end
    stall_left = ($urandom % 16 == 0) ? random_range(64, 400) : random_range(1, 12);
    return 1'b0;
  endfunction

  initial begin
    bit ready;
    out_ready = 1'b1;
    forever begin
      @(negedge clk);
      if (judging) begin
        if (offered_before && !hold_rule_paused) begin
          if (!out_valid) begin
            fail("out_valid fell before its beat was taken");
          end else if ({out_sof, out_eol, out_data} !== offered_beat) begin
            fail("out_data changed before its beat was taken");
          end
        end
        if (output_barred && out_valid) begin
          fail($sformatf("out_valid high %s", barred_reason));
        end
        ready = choose_ready();
        out_ready = ready;
        if (out_valid && ready) begin
          take_beat();
        end
        offered_before = out_valid && !ready;
        offered_beat = {out_sof, out_eol, out_data};
        quiet_cycles = out_valid ? 0 : quiet_cycles + 1;
      end else begin
        out_ready = 1'b1;
        offered_before = 1'b0;
        quiet_cycles = 0;
      end
    end
  end

  function automatic void next_segment();
    while (out_words[out_index][87:84] == 4'd0) begin
      out_index++;
    end
    if (out_words[out_index][87:84] == 4'd1) begin
      out_index++;
    end else begin
      fail("an event has no segment boundary in the expected output");
    end
    segment++;
    segment_beat = 0;
    frame_in_segment = 0;
    row_in_segment = 0;
    beat_in_row = 0;
  endfunction

  function automatic void restart_expected();
    out_index = 0;
    segment = 0;
    segment_beat = 0;
    frame_in_segment = 0;
    row_in_segment = 0;
    beat_in_row = 0;
  endfunction

  task automatic wait_output_complete();
    while (out_words[out_index][87:84] != 4'd15) begin
      @(negedge clk);
    end
    repeat (400) begin
      @(negedge clk);
    end
  endtask

  // TAP access
  logic request_bit;

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.scan_ir(code, captured);
    progress_cycle = cycle;
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("IR capture %b, bits 1:0 must be 01", captured));
    end
  endtask

  task automatic tap_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    u_tap.scan_dr(length, data_in, data_out);
    progress_cycle = cycle;
  endtask

  task automatic write_bist_ctrl(input logic value);
    logic [127:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, {127'd0, value}, captured);
    if (captured[0] !== request_bit) begin
      fail($sformatf("BIST_CTRL captured %b, the request bit is %b", captured[0], request_bit));
    end
    request_bit = value;
  endtask

  task automatic read_bist_status(output logic done, output logic [79:0] fails);
    logic [127:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_data(81, '0, value);
    done = value[0];
    fails = value[80:1];
  endtask

  task automatic read_error_status(output logic [6:0] flags);
    logic [127:0] value;
    tap_instruction(IR_ERROR_STATUS);
    tap_data(7, '0, value);
    flags = value[6:0];
  endtask

  task automatic read_idcode_after_reset(input string context_text);
    logic [127:0] value;
    tap_data(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h after %s, expected %h", value[31:0], context_text, IDCODE_VALUE));
    end
  endtask

  task automatic check_status_clear(input string context_text);
    logic done;
    logic [79:0] fails;
    read_bist_status(done, fails);
    if (done !== 1'b0 || fails !== '0) begin
      fail($sformatf("BIST_STATUS done %b fail %h after %s, expected zero", done, fails, context_text));
    end
  endtask

  task automatic wait_bist_done(input longint timeout, output logic done, output logic [79:0] fails);
    longint start;
    start = cycle;
    done = 1'b0;
    fails = '0;
    while (!done && cycle - start < timeout) begin
      read_bist_status(done, fails);
    end
  endtask

  // input side
  bit     input_gaps = 0;
  int     in_index = 0;

  task automatic idle_cycles(input int count);
    in_valid = 1'b0;
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic send_beat(input logic [1:0] kind, input logic [19:0] data);
    bit taken;
    align_to_clock();
    if (input_gaps) begin
      if ($urandom % 4 == 0) begin
        idle_cycles(random_range(1, 6));
      end else if ($urandom % 64 == 0) begin
        idle_cycles(random_range(20, 200));
      end
    end
    in_valid = 1'b1;
    in_type = kind;
    in_data = data;
    do begin
      taken = in_ready;
      @(negedge clk);
    end while (!taken);
    in_valid = 1'b0;
    progress_cycle = cycle;
  endtask

  // offer the beat that follows an event while the event runs
  task automatic offer_next_beat();
    logic [23:0] word;
    word = in_words[in_index + 1];
    if (word[23:22] == 2'd0) begin
      in_valid = 1'b1;
      in_type = word[21:20];
      in_data = word[19:0];
    end else begin
      in_valid = 1'b0;
    end
  endtask

  task automatic check_in_reset(input string context_text);
    if (in_ready !== 1'b0) begin
      fail($sformatf("in_ready high while the logic is in reset (%s)", context_text));
    end
    if (out_valid !== 1'b0) begin
      fail($sformatf("out_valid high while the logic is in reset (%s)", context_text));
    end
  endtask

  // rst_n low for length cycles from a falling clock edge, then released
  task automatic pulse_rst_n(input int length, input bit with_trst, input bit with_beat, input string context_text);
    int hold_cycles;
    align_to_clock();
    hold_cycles = length;
    if (with_trst) begin
      // trst_n also needs one tck period
      hold_cycles = longest(length, int'(10.0 / period_ns) + 2);
      u_tap.acquire();
      @(negedge clk);
      u_tap.assert_trst();
    end
    if (with_beat) begin
      offer_next_beat();
    end
    hold_rule_paused = 1'b1;
    rst_n = 1'b0;
    for (int i = 1; i <= hold_cycles; i++) begin
      @(negedge clk);
      if (i >= ENTER_RESET_CYCLES) begin
        output_barred = 1'b1;
        barred_reason = $sformatf("in reset (%s)", context_text);
        check_in_reset(context_text);
      end
    end
    rst_n = 1'b1;
    if (with_trst) begin
      fork
        u_tap.free_trst();
      join_none
      request_bit = 1'b0;
    end
    // the logic is in reset from ENTER_RESET_CYCLES after the fall until LEAVE_RESET_CYCLES after the rise
    for (int i = 1; i < LEAVE_RESET_CYCLES; i++) begin
      @(negedge clk);
      if (hold_cycles + i >= ENTER_RESET_CYCLES) begin
        output_barred = 1'b1;
        barred_reason = $sformatf("in reset (%s)", context_text);
        check_in_reset(context_text);
      end
    end
    output_barred = 1'b0;

    // a beat offered now counts, so only the valid rule waits two more cycles
    fork
      begin
        repeat (2) begin
          @(negedge clk);
        end
        hold_rule_paused = 1'b0;
      end
    join_none
  endtask

  task automatic reset_event(input int length, input bit with_trst);
    string context_text;
    context_text = with_trst ? "rst_n with trst_n" : "rst_n";
    pulse_rst_n(length, with_trst, 1'b1, context_text);

    // an access that is taken now belongs to the next segment
    next_segment();
    if (with_trst) begin
      fork
        begin
          read_idcode_after_reset("rst_n with trst_n");
          check_status_clear("rst_n with trst_n");
        end
      join_none
    end
  endtask

  task automatic trst_event(input int periods);
    fork
      begin
        u_tap.pulse_trst(periods < 1 ? 1 : periods);
        request_bit = 1'b0;
        read_idcode_after_reset("trst_n");
        check_status_clear("trst_n");
      end
    join_none
  endtask

  task automatic bist_event();
    logic done;
    logic [79:0] fails;
    int unsigned updates;
    longint start;

    in_valid = 1'b0;
    write_bist_ctrl(1'b0);
    updates = u_tap.update_count;
    fork
      write_bist_ctrl(1'b1);
      begin
        wait (u_tap.update_count != updates);
        start = cycle;
        repeat (BIST_START_CYCLES) begin
          @(negedge clk);
        end
        for (int i = BIST_START_CYCLES; i < BIST_DRAIN_CYCLES + 200; i++) begin
          if (in_ready !== 1'b0) begin
            fail($sformatf("in_ready high %0d cycles after the BIST start", i));
          end
          if (i == BIST_DRAIN_CYCLES) begin
            output_barred = 1'b1;
            barred_reason = "after the windows in flight at the BIST start have left";
          end
          @(negedge clk);
        end
      end
    join
    wait_bist_done(BIST_TIMEOUT_CYCLES, done, fails);
    if (done !== 1'b1) begin
      fail("BIST did not report done");
    end else if (fails !== '0) begin
      fail($sformatf("BIST failed macros %h", fails));
    end else begin
      $display("BIST passed, done %0d cycles after its start", cycle - start);
    end
    output_barred = 1'b0;
    next_segment();
  endtask

  int error_index = 0;

  task automatic drain_event(input int quiet);
    logic [6:0] flags;
    in_valid = 1'b0;
    while (quiet_cycles < longint'(quiet)) begin
      @(negedge clk);
    end
    if (error_index < err_length) begin
      read_error_status(flags);
      if (flags !== err_words[error_index][6:0]) begin
        fail($sformatf("ERROR_STATUS %b at drain point %0d, expected %b", flags, error_index, err_words[error_index][6:0]));
      end
      error_index++;
    end
  endtask

  task automatic drive_case();
    logic [23:0] word;
    in_index = 0;
    error_index = 0;
    while (in_index < in_length) begin
      word = in_words[in_index];
      if (word[23:22] == 2'd0) begin
        send_beat(word[21:20], word[19:0]);
      end else begin
        case (word[19:16])
          4'd1: reset_event(longest(int'(word[15:0]), RESET_MIN_CYCLES), 1'b0);
          4'd2: bist_event();
          4'd3: drain_event(int'(word[15:0]));
          4'd4: trst_event(int'(word[15:0]));
          4'd5: reset_event(longest(int'(word[15:0]), RESET_MIN_CYCLES), 1'b1);
          default: begin
          end
        endcase
      end
      in_index++;
    end
    in_valid = 1'b0;
  endtask

  task automatic play_case();
    restart_expected();
    drive_case();
    wait_output_complete();
  endtask

  // power-up: both resets, judged only once rst_n has acted
  task automatic power_up();
    align_to_clock();
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_type = 2'd0;
    in_data = 20'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    request_bit = 1'b0;
    judging = 1'b0;
    fork
      u_tap.pulse_trst(2);
      repeat (16) begin
        @(negedge clk);
      end
    join
    for (int i = 0; i < 4; i++) begin
      check_in_reset("power-up");
      @(negedge clk);
    end
    rst_n = 1'b1;
    for (int i = 1; i < LEAVE_RESET_CYCLES; i++) begin
      @(negedge clk);
      check_in_reset("power-up");
    end
    judging = 1'b1;
    @(negedge clk);
  endtask

  // throughput over the steady rows of the first frame: from its third row
  // on, without the last two, which wait for no new input line. The same
  // rows bound the power window.
  task automatic report_rate();
    int first;
    int last;
    longint beats;
    longint cycles;
    real rate;
    first = 2;
    last = first;
    while (last + 1 < eol_cycle.size() && eol_segment[last + 1] == 0 &&
           !(sof_beats.size() > 1 && eol_beats[last + 1] > sof_beats[1])) begin
      last++;
    end
    last = last - 2;
    if (eol_cycle.size() <= first || last - first < 2) begin
      fail($sformatf("the workload gives %0d rows, too few to measure the rate", eol_cycle.size()));
      return;
    end
    beats = eol_beats[last] - eol_beats[first];
    cycles = eol_cycle[last] - eol_cycle[first];
    rate = real'(8 * beats) / (real'(cycles) * period_ns) * 1000.0;
    $display("rows %0d to %0d: %0d beats in %0d cycles, %0.2f cycles a row",
             first + 1, last, beats, cycles, real'(cycles) / real'(last - first));
    $display("FIGURE mpixel_per_s %0.1f", rate);
    $display("FIGURE steady_from_ns %0.3f", eol_time[first]);
    $display("FIGURE steady_to_ns %0.3f", eol_time[last]);
  endtask

  // reset_cdc helpers
  localparam real UPDATE_AFTER_CAPTURE_NS = 35.0;

  longint bist_end_offset = 0;
  bit     replay_each_offset = 0;

  // rst_n or trst_n at a clk-cycle offset from the Update-DR that raises the
  // BIST request; a one-bit scan updates 3.5 tck periods after its capture
  task automatic request_with_event(input int offset, input bit use_trst);
    int unsigned captures;
    realtime update_expected;
    write_bist_ctrl(1'b0);
    captures = u_tap.capture_count;
    fork
      write_bist_ctrl(1'b1);
      begin
        wait (u_tap.capture_count != captures);
        update_expected = u_tap.capture_time + UPDATE_AFTER_CAPTURE_NS;
        #(UPDATE_AFTER_CAPTURE_NS + real'(offset) * period_ns);
        align_to_clock();
        if (use_trst) begin
          u_tap.pulse_trst_now(1);
          request_bit = 1'b0;
        end else begin
          pulse_rst_n(RESET_MIN_CYCLES, 1'b0, 1'b0, $sformatf("rst_n %0d cycles from the BIST request", offset));
        end
      end
    join
    if (u_tap.update_time != update_expected) begin
      fail($sformatf("Update-DR at %0t, the offsets assume %0t", u_tap.update_time, update_expected));
    end
  endtask

  // settled once no run goes on: in_ready stays high, or falls for a run and comes back
  task automatic settle();
    int high_cycles;
    longint start;
    repeat (40) begin
      @(negedge clk);
    end
    start = cycle;
    high_cycles = 0;
    while (high_cycles < 64) begin
      @(negedge clk);
      high_cycles = in_ready ? high_cycles + 1 : 0;
      if (cycle - start > BIST_TIMEOUT_CYCLES) begin
        fail("in_ready stays low after the reset");
        break;
      end
    end
  endtask

  task automatic classify_run(input string context_text, input bit after_trst, inout int ran, inout int idle);
    logic done;
    logic [79:0] fails;
    settle();
    read_bist_status(done, fails);
    if (done === 1'b1) begin
      ran++;
      if (after_trst) begin
        fail($sformatf("BIST_STATUS shows done after %s cleared it", context_text));
      end else if (fails !== '0) begin
        fail($sformatf("BIST failed macros %h after %s", fails, context_text));
      end
    end else begin
      idle++;
      if (fails !== '0) begin
        fail($sformatf("BIST_STATUS fail bits %h without done after %s", fails, context_text));
      end
    end
    if (replay_each_offset) begin
      play_case();
    end
  endtask

  task automatic status_read_with_reset(input int offset, input logic done_expected);
    logic done;
    logic [79:0] fails;
    int unsigned captures;
    captures = u_tap.capture_count;
    fork
      read_bist_status(done, fails);
      begin
        wait (u_tap.capture_count != captures);
        repeat (offset) begin
          @(negedge clk);
        end
        pulse_rst_n(RESET_MIN_CYCLES, 1'b0, 1'b0, "rst_n during a status read");
      end
    join
    if (done !== done_expected || fails !== '0) begin
      fail($sformatf("status read with rst_n %0d cycles after Capture-DR: done %b fail %h, expected done %b",
                     offset, done, fails, done_expected));
    end
    read_bist_status(done, fails);
    if (done !== done_expected || fails !== '0) begin
      fail($sformatf("status read after rst_n: done %b fail %h, expected done %b", done, fails, done_expected));
    end
  endtask

  task automatic run_reset_cdc();
    logic done;
    logic [79:0] fails;
    int ran;
    int idle;
    int unsigned updates;
    longint start;
    int tck_cycles;

    // a small case is replayed after every offset, a large one after every sweep
    replay_each_offset = in_length <= 2000;
    tck_cycles = int'(10.0 / period_ns);
    play_case();

    // uninterrupted run, to find when the clk side ends
    write_bist_ctrl(1'b0);
    updates = u_tap.update_count;
    fork
      write_bist_ctrl(1'b1);
      begin
        wait (u_tap.update_count != updates);
        start = cycle;
        repeat (BIST_START_CYCLES) begin
          @(negedge clk);
        end
        while (!in_ready) begin
          @(negedge clk);
        end
        bist_end_offset = cycle - start;
      end
    join
    wait_bist_done(BIST_TIMEOUT_CYCLES, done, fails);
    if (done !== 1'b1 || fails !== '0) begin
      fail($sformatf("uninterrupted BIST: done %b fail %h", done, fails));
    end
    $display("BIST clk side ends %0d cycles after Update-DR", bist_end_offset);
    play_case();

    // rst_n before, across and after the request synchronizer and edge detector
    ran = 0;
    idle = 0;
    for (int offset = -8; offset <= 6; offset++) begin
      request_with_event(offset, 1'b0);
      classify_run($sformatf("rst_n %0d cycles from the request", offset), 1'b0, ran, idle);
    end
    $display("rst_n across the request: %0d runs done, %0d without done", ran, idle);
    if (!replay_each_offset) begin
      play_case();
    end

    // rst_n across the end of the run
    ran = 0;
    idle = 0;
    for (int offset = -8; offset <= 0; offset += (offset < -4) ? 1 : 4) begin
      request_with_event(int'(bist_end_offset) + offset, 1'b0);
      classify_run($sformatf("rst_n %0d cycles from the run's end", offset), 1'b0, ran, idle);
    end
    $display("rst_n across the end of the run: %0d runs done, %0d without done", ran, idle);
    if (!replay_each_offset) begin
      play_case();
    end

    // trst_n across the request and across the done synchronizer never leaves done set
    ran = 0;
    idle = 0;
    for (int offset = 0; offset <= 2; offset++) begin
      request_with_event(offset, 1'b1);
      classify_run($sformatf("trst_n %0d cycles after the request", offset), 1'b1, ran, idle);
    end
    for (int offset = -1; offset <= 2; offset++) begin
      request_with_event(int'(bist_end_offset) + offset * tck_cycles, 1'b1);
      classify_run($sformatf("trst_n %0d tck periods from the run's end", offset), 1'b1, ran, idle);
    end
    if (!replay_each_offset) begin
      play_case();
    end

    // rst_n during status reads, with and without a finished run
    u_tap.pulse_trst(1);
    request_bit = 1'b0;
    for (int offset = 0; offset <= 24; offset += 8) begin
      status_read_with_reset(offset, 1'b0);
    end
    write_bist_ctrl(1'b0);
    write_bist_ctrl(1'b1);
    wait_bist_done(BIST_TIMEOUT_CYCLES, done, fails);
    if (done !== 1'b1 || fails !== '0) begin
      fail($sformatf("BIST before the status reads: done %b fail %h", done, fails));
    end
    for (int offset = 0; offset <= 24; offset += 8) begin
      status_read_with_reset(offset, 1'b1);
    end
    play_case();
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [127:0] pattern;
    logic [127:0] value;
    tap_instruction(code);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_data(40, pattern, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("IR %b: the bypass bit captured %b, expected 0", code, value[0]));
    end
    if (value[39:1] !== pattern[38:0]) begin
      fail($sformatf("IR %b: tdo %h is not tdi %h delayed by one bit", code, value[39:1], pattern[38:0]));
    end
  endtask

  task automatic run_tap();
    logic [127:0] value;
    logic [127:0] pattern;
    logic [6:0] flags;
    logic done;
    logic [79:0] fails;
    longint start;

    read_idcode_after_reset("trst_n");

    tap_instruction(IR_IDCODE);
    pattern = {$urandom, $urandom, $urandom, $urandom};
    tap_data(64, pattern, value);
    if (value[31:0] !== IDCODE_VALUE || value[63:32] !== pattern[31:0]) begin
      fail($sformatf("IDCODE shift gave %h, expected %h then tdi %h", value[63:0], IDCODE_VALUE, pattern[31:0]));
    end

    check_bypass(IR_BYPASS);
    for (int code = 0; code < 16; code++) begin
      if (!(code inside {1, 2, 3, 4, 15})) begin
        check_bypass(code[3:0]);
      end
    end

    tap_instruction(IR_BYPASS);
    u_tap.reset_by_tms();
    read_idcode_after_reset("Test-Logic-Reset by tms");

    tap_instruction(IR_ERROR_STATUS);
    u_tap.pulse_trst(1);
    request_bit = 1'b0;
    read_idcode_after_reset("trst_n in mid-use");

    check_status_clear("trst_n");
    read_error_status(flags);
    if (flags !== 7'd0) begin
      fail($sformatf("ERROR_STATUS %b after rst_n, expected 0", flags));
    end
    write_bist_ctrl(1'b0);

    // a second rise while BIST runs is ignored
    write_bist_ctrl(1'b1);
    write_bist_ctrl(1'b1);
    read_bist_status(done, fails);
    if (done !== 1'b0) begin
      fail("BIST_STATUS shows done while the run goes on");
    end
    write_bist_ctrl(1'b0);
    write_bist_ctrl(1'b1);
    wait_bist_done(BIST_TIMEOUT_CYCLES, done, fails);
    if (done !== 1'b1 || fails !== '0) begin
      fail($sformatf("BIST started through the TAP: done %b fail %h", done, fails));
    end
    start = cycle;
    while (cycle - start < 4000) begin
      @(negedge clk);
      if (!in_ready) begin
        fail("a BIST start written during a run was not ignored");
        break;
      end
    end
    read_bist_status(done, fails);
    if (done !== 1'b1 || fails !== '0) begin
      fail($sformatf("BIST_STATUS done %b fail %h after an ignored start", done, fails));
    end
  endtask

  // BIST requests that meet a stopped tck or rst_n
  task automatic count_run(input int cycles, output int busy_cycles);
    busy_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (!in_ready) begin
        busy_cycles++;
      end
    end
    progress_cycle = cycle;
  endtask

  task automatic expect_status(input int reads, input string context_text);
    logic done;
    logic [79:0] fails;
    for (int i = 0; i < reads; i++) begin
      read_bist_status(done, fails);
      if (done !== 1'b1 || fails !== '0) begin
        fail($sformatf("BIST_STATUS read %0d after %s: done %b fail %h, expected done 1", i + 1, context_text, done, fails));
      end
    end
  endtask

  task automatic expect_run(input int cycles, input string context_text);
    int busy_cycles;
    count_run(cycles, busy_cycles);
    if (busy_cycles < BIST_RUN_CYCLES) begin
      fail($sformatf("in_ready low for %0d cycles after %s, too few for a BIST run", busy_cycles, context_text));
    end
  endtask

  task automatic run_bist_requests();
    logic done;
    logic [79:0] fails;
    int busy_cycles;

    write_bist_ctrl(1'b0);
    write_bist_ctrl(1'b1);
    wait_bist_done(BIST_TIMEOUT_CYCLES, done, fails);
    if (done !== 1'b1 || fails !== '0) begin
      fail($sformatf("first BIST run: done %b fail %h", done, fails));
    end

    // tck stopped low from the start until well after the run
    write_bist_ctrl(1'b0);
    write_bist_ctrl(1'b1);
    u_tap.stop_tck();
    expect_run(6000, "a start with tck stopped");
    u_tap.start_tck();
    expect_status(10, "a run with tck stopped");

    // a start written while rst_n is low, its Update-DR more than 10 clk cycles after the fall, runs once the
    // reset has ended
    for (int release_delay = 0; release_delay <= 30; release_delay += 10) begin
      write_bist_ctrl(1'b0);
      align_to_clock();
      rst_n = 1'b0;
      repeat (10) begin
        @(negedge clk);
      end
      write_bist_ctrl(1'b1);
      repeat (release_delay) begin
        @(negedge clk);
      end
      rst_n = 1'b1;

      // a status read takes about 1,000 cycles, so it ends inside the run
      fork
        expect_run(4000, $sformatf("a start written in reset, released %0d cycles after Update-DR", release_delay));
        begin
          read_bist_status(done, fails);
          if (done !== 1'b0) begin
            fail($sformatf("BIST_STATUS shows done while the run started in reset goes on (release after %0d cycles)",
                           release_delay));
          end
        end
      join
      expect_status(6, $sformatf("a start written in reset, released %0d cycles after Update-DR", release_delay));
    end

    // 0 and then 1 written in a reset that cut a run short
    write_bist_ctrl(1'b0);
    write_bist_ctrl(1'b1);
    repeat (1000) begin
      @(negedge clk);
    end
    if (in_ready !== 1'b0) begin
      fail("no BIST run 1000 cycles after its start");
    end
    rst_n = 1'b0;
    write_bist_ctrl(1'b0);
    write_bist_ctrl(1'b1);
    rst_n = 1'b1;
    expect_run(4000, "0 and 1 written in a reset that cut a run short");
    expect_status(2, "0 and 1 written in a reset that cut a run short");

    // a request left at 1 over a reset starts nothing
    align_to_clock();
    rst_n = 1'b0;
    repeat (20) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (LEAVE_RESET_CYCLES + 2) begin
      @(negedge clk);
    end
    count_run(4000, busy_cycles);
    if (busy_cycles != 0) begin
      fail($sformatf("in_ready low for %0d cycles after a reset with the request left at 1", busy_cycles));
    end
    expect_status(2, "a reset with the request left at 1");
  endtask

  // watchdog: every run ends, and none sits still
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 4000000;
    end
    forever begin
      @(negedge clk);
      if (cycle - progress_cycle > PROGRESS_LIMIT_CYCLES) begin
        errors++;
        $display("BENCH FAIL watchdog: no beat in or out and no TAP access for %0d cycles (input word %0d, expected word %0d)",
                 PROGRESS_LIMIT_CYCLES, in_index, out_index);
        finish_run();
      end
      if (cycle > limit) begin
        errors++;
        $display("BENCH FAIL watchdog: %0d cycles passed", limit);
        finish_run();
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    void'($urandom(seed));
    ready_mode = READY_ALWAYS;
    input_gaps = 1'b0;
    $display("test %s, seed %0d, clock period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload", "edges", "bist_mid", "packets": begin
        load_and_play(case_name);
        if (test_name == "workload") begin
          report_rate();
        end
      end
      "config_change": begin
        load_and_play(case_name);
        if (!$test$plusargs("case=")) begin
          load_and_play("classes");
        end
      end
      "reset_mid": begin
        if ($test$plusargs("case=")) begin
          load_and_play(case_name);
        end else begin
          load_and_play("reset_mid");
          load_and_play("trst_mid");
          load_and_play("both_resets");
        end
      end
      "stalls": begin
        load_case(case_name);
        ready_mode = READY_RANDOM;
        input_gaps = 1'b1;
        long_stall_at = longint'(case_beats) / 3;
        power_up();
        play_case();
        if (!long_stall_done) begin
          fail("the long output stall was never applied");
        end
      end
      "reset_cdc": begin
        if (!$test$plusargs("case=")) begin
          case_name = "stalls";
        end
        load_case(case_name);
        if (event_boundaries != 0) begin
          fail("the reset_cdc case must hold no reset or BIST event");
        end
        power_up();
        run_reset_cdc();
      end
      "tap": begin
        power_up();
        run_tap();
      end
      "bist_requests": begin
        power_up();
        run_bist_requests();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
