`timescale 1ns/1ps

module vaslui_slice_tb;

  localparam int IN_DEPTH = 1 << 16;
  localparam int OUT_DEPTH = 1 << 16;
  localparam int FIFO_PLACES = 16;
  localparam int RESET_MIN_CYCLES = 1;
  localparam longint PROGRESS_LIMIT_CYCLES = 40000;
  localparam longint BIST_TIMEOUT_CYCLES = 100000;

  // hold is captured by a flop, and a window issued then leaves within 36 cycles
  localparam int HOLD_DRAIN_CYCLES = 40;

  // March C- makes ten accesses to every word of a filter RAM, one a cycle on its single port
  localparam longint BIST_MIN_CYCLES = 10 * 256;

  // a write is held only by a read of the same word, where the write front of a line crosses the read
  // front of a row. A line is written in far fewer cycles than a row is read, so without input gaps it
  // crosses at most the end of one row (one read there, since reads come four cycles apart) and the five
  // priming reads of the next, and every read holds the write at most once
  localparam int LINE_HOLD_LIMIT = 1 + 5;

  // the quads give the read schedule, since a window's issue read of column i + 4 comes a fixed 24 cycles
  // before its quad and a row's four priming reads come back to back before it. A hold must meet a read
  // within the depth of the write path (four cycles) of a column that one of the beats in it covers
  localparam int WINDOW_LATENCY = 24;
  localparam int HOLD_READ_CYCLES = 4;
  localparam int HOLD_READ_COLUMNS = 3;

  // ports
  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [2:0]  pix_slot;
  logic [8:0]  pix_col;
  logic        pix_wide;
  logic [39:0] pix_data;
  logic        row_valid;
  logic [14:0] row_slots;
  logic [8:0]  row_count;
  logic        row_first;
  logic        row_taken;
  logic        row_done;
  logic        quad_valid;
  logic [39:0] quad_data;
  logic        quad_sof;
  logic        quad_eol;
  logic        quad_free;
  logic        cfg_valid;
  logic [1:0]  cfg_sel;
  logic [10:0] cfg_addr;
  logic [63:0] cfg_data;
  logic        hold;
  logic        flush;
  logic        idle;
  logic        bist_start;
  logic        bist_done;
  logic [9:0]  bist_fail;
  logic        scan_en;
  logic        scan_in;
  logic        scan_out;

  vaslui_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_slot   (pix_slot),
    .pix_col    (pix_col),
    .pix_wide   (pix_wide),
    .pix_data   (pix_data),
    .row_valid  (row_valid),
    .row_slots  (row_slots),
    .row_count  (row_count),
    .row_first  (row_first),
    .row_taken  (row_taken),
    .row_done   (row_done),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_sof   (quad_sof),
    .quad_eol   (quad_eol),
    .quad_free  (quad_free),
    .cfg_valid  (cfg_valid),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .hold       (hold),
    .flush      (flush),
    .idle       (idle),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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

  task automatic align_to_clock();
    if (clk !== 1'b0 || $realtime != fall_time) begin
      @(negedge clk);
    end
  endtask

  // results
  int errors = 0;
  longint progress_cycle = 0;

  task automatic finish_run();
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

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // case files
  logic [95:0] in_words [IN_DEPTH];
  logic [43:0] out_words [OUT_DEPTH];
  int in_length = 0;
  int out_length = 0;
  int case_rows = 0;

  task automatic load_case(input string name);
    string in_path;
    string out_path;
    in_path = {"tests/cases/", name, ".slice.in.hex"};
    out_path = {"tests/cases/", name, ".slice.out.hex"};

    // fill words of no valid kind, so that a missing or short file shows
    for (int i = 0; i < IN_DEPTH; i++) begin
      in_words[i] = {4'hE, 92'd0};
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_words[i] = {4'h7, 40'd0};
    end
    $readmemh(in_path, in_words);
    $readmemh(out_path, out_words);

    in_length = -1;
    case_rows = 0;
    for (int i = 0; i < IN_DEPTH && in_length < 0; i++) begin
      case (in_words[i][95:92])
        4'd0, 4'd2, 4'd3, 4'd4, 4'd5: begin
        end
        4'd1: case_rows++;
        4'd15: in_length = i;
        default: begin
          fail($sformatf("%s is missing or has no end word before line %0d", in_path, i + 1));
          in_length = 0;
        end
      endcase
    end
    out_length = -1;
    for (int i = 0; i < OUT_DEPTH && out_length < 0; i++) begin
      if (out_words[i][43:40] == 4'd15) begin
        out_length = i;
      end else if (out_words[i][43:42] != 2'd0) begin
        fail($sformatf("%s is missing or has no end word before line %0d", out_path, i + 1));
        out_length = 0;
      end
    end
    if (in_length <= 0 || out_length <= 0 || case_rows == 0) begin
      fail($sformatf("case %s holds no rows or no quads", name));
    end
    $display("case %s: %0d input words, %0d rows, %0d expected quads", name, in_length, case_rows, out_length);
    if (errors != 0) begin
      finish_run();
    end
  endtask

  // slice outputs, sampled before each rising edge
  bit     judging = 0;
  bit     row_credit = 0;
  int     row_done_count = 0;
  int     row_taken_count = 0;
  realtime first_taken_time = 0;
  realtime last_done_time = 0;
  int     rows_sent = 0;
  int     beats_taken = 0;
  int     out_index = 0;
  int     row_index = 0;
  int     window_index = 0;
  int     fifo_count = 0;
  bit     quads_barred = 0;
  string  barred_reason;

  // reads and write holds of the present pass through a case
  longint read_cycle [$];
  int     read_col [$];
  longint hold_cycle [$];
  int     hold_col [$];
  int     hold_col_before [$];
  int     hold_col_oldest [$];
  int     taken_col [2];

  function automatic void note_reads(input int window);
    read_cycle.push_back(cycle - WINDOW_LATENCY);
    read_col.push_back(window + 4);
    if (window == 0) begin
      for (int j = 0; j < 4; j++) begin
        read_cycle.push_back(cycle - WINDOW_LATENCY - 4 + j);
        read_col.push_back(j);
      end
    end
  endfunction

  function automatic int distance(input longint first, input longint second);
    return int'(first > second ? first - second : second - first);
  endfunction

  function automatic void check_holds();
    bit met;
    int nearest;
    for (int h = 0; h < hold_cycle.size(); h++) begin
      met = 1'b0;
      for (int r = 0; r < read_cycle.size() && !met; r++) begin
        if (distance(read_cycle[r], hold_cycle[h]) <= HOLD_READ_CYCLES) begin
          nearest = distance(read_col[r], hold_col[h]);
          if (distance(read_col[r], hold_col_before[h]) < nearest) begin
            nearest = distance(read_col[r], hold_col_before[h]);
          end
          if (distance(read_col[r], hold_col_oldest[h]) < nearest) begin
            nearest = distance(read_col[r], hold_col_oldest[h]);
          end
          met = nearest <= HOLD_READ_COLUMNS;
        end
      end
      if (!met) begin
        fail($sformatf("pix_ready low at cycle %0d with no read near column %0d within %0d cycles",
                       hold_cycle[h], hold_col[h], HOLD_READ_CYCLES));
      end
    end
  endfunction

  function automatic void take_quad();
    logic [43:0] expected;
    logic [41:0] seen;
    string differ;

    expected = out_words[out_index];
    seen = {quad_sof, quad_eol, quad_data};
    progress_cycle = cycle;
    note_reads(window_index);

    if (fifo_count >= FIFO_PLACES) begin
      fail($sformatf("quad with all %0d FIFO places taken", FIFO_PLACES));
    end else begin
      fifo_count++;
    end

    if (quads_barred) begin
      fail($sformatf("quad %s", barred_reason));
    end

    if (expected[43:40] == 4'd15) begin
      fail($sformatf("quad after the end of the case: sof %b eol %b data %h", quad_sof, quad_eol, quad_data));
      return;
    end

    if (expected[41:0] !== seen) begin
      differ = "";
      for (int p = 0; p < 4; p++) begin
        if (expected[10 * p +: 10] !== seen[10 * p +: 10]) begin
          differ = {differ, $sformatf(" ph%0d=%0d/%0d", p, seen[10 * p +: 10], expected[10 * p +: 10])};
        end
      end
      fail($sformatf("quad %0d (row %0d, window %0d): got sof %b eol %b, expected sof %b eol %b;%s (got/expected)",
                     out_index, row_index, window_index, quad_sof, quad_eol, expected[41], expected[40], differ));
    end

    out_index++;
    if (expected[40]) begin
      row_index++;
      window_index = 0;
    end else begin
      window_index++;
    end
  endfunction

  always @(posedge clk) begin
    if (judging) begin
      if (row_done) begin
        row_done_count++;
        last_done_time = $realtime;
        progress_cycle = cycle;
      end
      if (row_taken) begin
        if (row_taken_count == 0) begin
          first_taken_time = $realtime;
        end
        row_taken_count++;
        if (row_credit) begin
          fail("row_taken with no row command pending");
        end
        row_credit = 1'b1;
      end
      if (quad_valid) begin
        take_quad();
      end
    end
  end

  // the top's FIFO for this slice: out_pack takes two quads a beat and pulses quad_free
  typedef enum int {DRAIN_ROUND_ROBIN, DRAIN_RANDOM} drain_mode_t;

  drain_mode_t drain_mode;
  int          drain_turn = 0;
  int          stall_left = 0;
  bit          long_stall_done = 0;
  int          long_stall_at = 0;

  function automatic bit drain_now();
    case (drain_mode)
      DRAIN_ROUND_ROBIN: begin
        drain_turn = (drain_turn + 1) % 8;
        return drain_turn == 0;
      end
      DRAIN_RANDOM: begin
        if (!long_stall_done && out_index >= long_stall_at) begin
          long_stall_done = 1'b1;
          stall_left = random_range(2000, 2600);
        end
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom % 32 == 0) begin
          stall_left = ($urandom % 8 == 0) ? random_range(100, 500) : random_range(1, 30);
        end
        return $urandom % 3 == 0;
      end
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    quad_free = 1'b0;
    forever begin
      @(negedge clk);
      quad_free = 1'b0;
      if (judging && drain_now() && fifo_count >= 2) begin
        fifo_count -= 2;
        quad_free = 1'b1;
      end
    end
  end

  // write holds, counted a line
  bit count_holds = 0;
  int line_holds = 0;
  int line_holds_most = 0;
  int lines_sent = 0;

  always @(posedge clk) begin
    if (judging && rst_n && pix_valid && !pix_ready) begin
      hold_cycle.push_back(cycle);
      hold_col.push_back(int'(pix_col));
      hold_col_before.push_back(taken_col[0]);
      hold_col_oldest.push_back(taken_col[1]);
    end
    if (judging && count_holds && rst_n && pix_valid && !pix_ready) begin
      line_holds++;
      if (line_holds > line_holds_most) begin
        line_holds_most = line_holds;
      end
      if (line_holds == LINE_HOLD_LIMIT + 1) begin
        fail($sformatf("pix_ready low for more than %0d cycles of line %0d while pix_valid is high", LINE_HOLD_LIMIT, lines_sent));
      end
    end
  end

  // inputs
  bit input_gaps = 0;
  bit abort_case = 0;

  // a row that starts from idle must wait for its newest line, so the beats after a row command can come late
  bit row_gaps = 0;
  int gap_after_row = 0;

  task automatic clear_inputs();
    pix_valid = 1'b0;
    pix_slot = 3'd0;
    pix_col = 9'd0;
    pix_wide = 1'b0;
    pix_data = 40'd0;
    row_valid = 1'b0;
    row_slots = 15'd0;
    row_count = 9'd0;
    row_first = 1'b0;
    cfg_valid = 1'b0;
    cfg_sel = 2'd0;
    cfg_addr = 11'd0;
    cfg_data = 64'd0;
  endtask

  task automatic send_pixels(input logic [95:0] word);
    bit taken;
    align_to_clock();
    if (gap_after_row > 0) begin
      repeat (gap_after_row) begin
        @(negedge clk);
      end
      gap_after_row = 0;
    end
    if (input_gaps && $urandom % 4 == 0) begin
      repeat (random_range(1, 8)) begin
        @(negedge clk);
      end
    end
    if (word[48:40] == 9'd0) begin
      line_holds = 0;
      lines_sent++;
    end
    pix_valid = 1'b1;
    pix_wide = word[52];
    pix_slot = word[51:49];
    pix_col = word[48:40];
    pix_data = word[39:0];
    do begin
      taken = pix_ready;
      @(negedge clk);
    end while (!taken && !abort_case);
    pix_valid = 1'b0;
    if (taken) begin
      beats_taken++;
      progress_cycle = cycle;
      taken_col[1] = taken_col[0];
      taken_col[0] = int'(word[48:40]);
    end
  endtask

  task automatic send_row(input logic [95:0] word);
    align_to_clock();
    while (!row_credit && !abort_case) begin
      @(negedge clk);
    end
    if (abort_case) begin
      return;
    end
    row_credit = 1'b0;
    row_valid = 1'b1;
    row_first = word[24];
    row_count = word[23:15];
    row_slots = word[14:0];
    rows_sent++;
    if (input_gaps || row_gaps) begin
      gap_after_row = random_range(8, 16);
    end
    @(negedge clk);
    row_valid = 1'b0;
  endtask

  task automatic send_config(input logic [95:0] word);
    align_to_clock();
    cfg_valid = 1'b1;
    cfg_sel = word[76:75];
    cfg_addr = word[74:64];
    cfg_data = word[63:0];
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic wait_until_idle();
    align_to_clock();
    while (!idle && !abort_case) begin
      @(negedge clk);
    end
  endtask

  task automatic drive_case();
    logic [95:0] word;
    int index;
    index = 0;
    while (index < in_length && !abort_case) begin
      word = in_words[index];
      case (word[95:92])
        4'd0: send_pixels(word);
        4'd1: send_row(word);
        4'd2: send_config(word);
        4'd3: begin
          while (row_done_count < int'(word[15:0]) && !abort_case) begin
            @(negedge clk);
          end
        end
        4'd4: wait_until_idle();
        4'd5: begin
          while (beats_taken < int'(word[15:0]) && !abort_case) begin
            @(negedge clk);
          end
        end
        default: begin
        end
      endcase
      index++;
    end
    clear_inputs();
  endtask

  // counters start again with every pass through a case
  task automatic restart_case();
    out_index = 0;
    row_index = 0;
    window_index = 0;
    row_done_count = 0;
    row_taken_count = 0;
    rows_sent = 0;
    beats_taken = 0;
    abort_case = 1'b0;
    read_cycle.delete();
    read_col.delete();
    hold_cycle.delete();
    hold_col.delete();
    hold_col_before.delete();
    hold_col_oldest.delete();
  endtask

  task automatic finish_case();
    while (out_words[out_index][43:40] != 4'd15) begin
      @(negedge clk);
    end
    wait_until_idle();
    repeat (100) begin
      @(negedge clk);
    end
    if (rows_sent != case_rows || row_done_count != case_rows || row_taken_count != case_rows) begin
      fail($sformatf("%0d rows sent, %0d taken and %0d done, for %0d rows in the case",
                     rows_sent, row_taken_count, row_done_count, case_rows));
    end
    if (!idle) begin
      fail("idle low after the case");
    end
    check_holds();
    $display("%0d write holds in the case, each next to a read", hold_cycle.size());
  endtask

  task automatic play_case();
    restart_case();
    drive_case();
    finish_case();
  endtask

  // resets: the slice may register its rst_n once, so outputs are judged from the second edge
  task automatic reset_slice(input int length, input string context_text);
    align_to_clock();
    clear_inputs();
    hold = 1'b0;
    flush = 1'b0;
    bist_start = 1'b0;
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      if (i >= 1 && pix_ready !== 1'b0 || quad_valid !== 1'b0 || row_taken !== 1'b0 || row_done !== 1'b0) begin
        fail($sformatf("pix_ready %b quad_valid %b row_taken %b row_done %b in reset (%s)",
                       pix_ready, quad_valid, row_taken, row_done, context_text));
      end
    end
    rst_n = 1'b1;
    fifo_count = 0;
    row_credit = 1'b1;
    repeat (8) begin
      @(negedge clk);
    end
    if (idle !== 1'b1) begin
      fail($sformatf("idle low 8 cycles after reset (%s)", context_text));
    end
  endtask

  task automatic power_up();
    judging = 1'b0;
    clear_inputs();
    hold = 1'b0;
    flush = 1'b0;
    bist_start = 1'b0;
    quad_free = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    rst_n = 1'b0;
    repeat (16) begin
      @(negedge clk);
    end
    judging = 1'b1;
    reset_slice(RESET_MIN_CYCLES, "power-up");
  endtask

  // start a case and stop its driver once the slice is in the middle of a row
  task automatic play_until_mid_row(input int rows_done);
    int extra;
    restart_case();
    extra = random_range(200, 1500);
    fork
      drive_case();
      begin
        while (row_done_count < rows_done) begin
          @(negedge clk);
        end
        repeat (extra) begin
          @(negedge clk);
        end
        abort_case = 1'b1;
      end
    join
  endtask

  task automatic run_reset();
    play_until_mid_row(2);
    quads_barred = 1'b0;
    fork
      begin
        @(negedge clk);
        @(negedge clk);
        quads_barred = 1'b1;
        barred_reason = "after rst_n";
      end
    join_none
    reset_slice(RESET_MIN_CYCLES, "mid-row");
    repeat (200) begin
      @(negedge clk);
    end
    quads_barred = 1'b0;
    play_case();
  endtask

  // hold stops issue: nothing leaves after the windows in flight
  task automatic hold_for(input int length, input string context_text);
    longint start;
    align_to_clock();
    hold = 1'b1;
    start = cycle;
    repeat (HOLD_DRAIN_CYCLES) begin
      @(negedge clk);
    end
    quads_barred = 1'b1;
    barred_reason = $sformatf("more than %0d cycles after hold rose (%s)", HOLD_DRAIN_CYCLES, context_text);
    repeat (length - HOLD_DRAIN_CYCLES) begin
      @(negedge clk);
      progress_cycle = cycle;
    end
    quads_barred = 1'b0;
    hold = 1'b0;
  endtask

  task automatic run_hold();
    restart_case();
    fork
      drive_case();
      begin
        while (row_done_count < 1) begin
          @(negedge clk);
        end
        repeat (random_range(100, 1500)) begin
          @(negedge clk);
        end
        hold_for(random_range(300, 1200), "mid-row");
        while (row_done_count < 3) begin
          @(negedge clk);
        end
        hold_for(random_range(300, 1200), "between rows");
      end
    join
    finish_case();
  endtask

  task automatic run_bist();
    longint start;
    play_until_mid_row(2);
    hold_for(HOLD_DRAIN_CYCLES + 20, "before BIST");
    hold = 1'b1;
    quads_barred = 1'b1;
    barred_reason = "during BIST";

    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    fifo_count = 0;
    row_credit = 1'b1;
    start = cycle;
    while (!idle && cycle - start < 20) begin
      @(negedge clk);
    end
    if (!idle) begin
      fail("idle low after hold and flush");
    end

    bist_start = 1'b1;
    start = cycle;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    if (bist_done !== 1'b0) begin
      fail("bist_done not cleared by bist_start");
    end
    while (bist_done !== 1'b1 && cycle - start < BIST_TIMEOUT_CYCLES) begin
      @(negedge clk);
      progress_cycle = cycle;
    end
    if (bist_done !== 1'b1) begin
      fail("bist_done did not rise");
    end else if (bist_fail !== 10'd0) begin
      fail($sformatf("bist_fail %b", bist_fail));
    end else if (cycle - start < BIST_MIN_CYCLES) begin
      fail($sformatf("BIST done %0d cycles after its start, fewer than the %0d accesses of a filter RAM", cycle - start, BIST_MIN_CYCLES));
    end else begin
      $display("BIST passed in %0d cycles", cycle - start);
    end
    repeat (20) begin
      @(negedge clk);
    end
    quads_barred = 1'b0;
    hold = 1'b0;

    // the March leaves patterns in every macro, so the case loads its filters again
    play_case();
  endtask

  // watchdog: every run ends, and none sits still
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 2000000;
    end
    forever begin
      @(negedge clk);
      if (cycle - progress_cycle > PROGRESS_LIMIT_CYCLES) begin
        errors++;
        $display("BENCH FAIL watchdog: no beat, row or quad for %0d cycles (expected quad %0d, %0d rows done)",
                 PROGRESS_LIMIT_CYCLES, out_index, row_done_count);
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
    string default_case;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    case (test_name)
      "edge0": default_case = "slice_s0";
      "edge7", "reset": default_case = "slice_s7";
      "config": default_case = "slice_cfg";
      "hold": default_case = "slice_s0";
      default: default_case = "slice_s3";
    endcase
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = default_case;
    end
    drain_mode = DRAIN_ROUND_ROBIN;
    input_gaps = 1'b0;
    count_holds = 1'b1;
    $display("test %s, seed %0d, clock period %0d ps", test_name, seed, period_ps);

    load_case(case_name);
    power_up();
    case (test_name)
      "workload", "edge0", "edge7": begin
        play_case();

        // the rows bound the power window
        if (test_name == "workload") begin
          $display("FIGURE steady_from_ns %0.3f", first_taken_time);
          $display("FIGURE steady_to_ns %0.3f", last_done_time);
        end
      end
      "config": begin
        // a pause after a row command lets a write front fall behind a read front that it has passed
        count_holds = 1'b0;
        row_gaps = 1'b1;
        play_case();
        if (!$test$plusargs("case=")) begin
          reset_slice(RESET_MIN_CYCLES, "between cases");
          load_case("slice_classes");
          play_case();
        end
      end
      "stalls": begin
        // input gaps let the write front fall behind a read front it has passed
        count_holds = 1'b0;
        drain_mode = DRAIN_RANDOM;
        input_gaps = 1'b1;
        long_stall_at = out_length / 3;
        play_case();
        if (!long_stall_done) begin
          fail("the long drain stall was never applied");
        end
      end
      "reset": run_reset();
      "hold": run_hold();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (count_holds) begin
      $display("write holds: at most %0d cycles in a line, over %0d lines", line_holds_most, lines_sent);
    end
    finish_run();
  end

endmodule
