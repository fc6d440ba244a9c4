`timescale 1ns/1ps

module vaslui_bist_odd_tb;

  // the top bench plays the case and keeps the scoreboard
  vaslui_tb bench ();

  // in_ready falls one register behind the start
  localparam int IN_READY_LOW_CYCLES = 2;
  localparam int REQUEST_SYNC_CYCLES = 4;
  localparam longint CLK_DONE_TIMEOUT_CYCLES = 20000;

  int  event_index = -1;
  int  next_tap_index = -1;
  int  last_pair_index = -1;
  bit  input_held = 0;
  longint second_row_cycle = -1;
  int  rows_taken [8];
  bit  checked = 0;
  longint beats_before = 0;

  function automatic logic [4:0] fifo_count(input int s);
    return bench.dut.u_out_pack.write_ptr[s] - {bench.dut.u_out_pack.read_ptr[s], 1'b0};
  endfunction

  function automatic string fifo_counts();
    string text;
    text = "";
    for (int s = 0; s < 8; s++) begin
      text = {text, $sformatf(" %0d", fifo_count(s))};
    end
    return text;
  endfunction

  function automatic bit fifo_counts_odd();
    for (int s = 0; s < 8; s++) begin
      if (!fifo_count(s)[0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit fifo_counts_zero();
    for (int s = 0; s < 8; s++) begin
      if (fifo_count(s) != 5'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the case's BIST event becomes an event the bench ignores, because the
  // forced start takes its place; a second run would flush out_pack again
  // and hide a quad that the first one left behind
  task automatic take_over_bist_event();
    for (int i = 0; i < bench.in_length; i++) begin
      if (bench.in_words[i][23:22] == 2'd1) begin
        if (event_index < 0 && bench.in_words[i][19:16] == 4'd2) begin
          event_index = i;
          bench.in_words[i][19:16] = 4'd0;
        end else if (event_index >= 0 && next_tap_index < 0) begin
          next_tap_index = i;
        end
      end
    end
    if (next_tap_index < 0) begin
      next_tap_index = bench.in_length;
    end
    if (event_index >= 0) begin
      last_pair_index = event_index;
      while (last_pair_index + 1 < bench.in_length && bench.in_words[last_pair_index + 1][23:20] == 4'd0) begin
        last_pair_index++;
      end
    end
  endtask

  // rows taken by each slice since power-up
  always @(negedge bench.clk) begin
    bit all_taken;
    all_taken = 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (bench.dut.u_row_seq.row_taken[s] === 1'b1) begin
        rows_taken[s]++;
      end
      all_taken &= rows_taken[s] >= 2;
    end
    if (all_taken && second_row_cycle < 0) begin
      second_row_cycle = bench.cycle;
    end
  end

  task automatic odd_start(input bit skip_flush, input bit odd_at_start, input bit odd_at_flush);
    longint start;
    longint cycles;
    bit flush_seen;
    bit flush_odd;
    string flush_counts;
    logic done;
    logic [79:0] fails;

    // the request has long been high at the TAP, and only the synchronizer
    // output was held low; it rises on a falling edge, so that it is settled
    // before the rising edge that takes the start
    start = bench.cycle;
    force bench.dut.u_row_seq.request_sync = 1'b1;
    $display("BIST start at cycle %0d, input word %0d, case's BIST event at word %0d, FIFO counts%s",
             start, bench.in_index, event_index, fifo_counts());
    if (odd_at_start && !fifo_counts_odd()) begin
      bench.fail($sformatf("FIFO counts at the BIST start:%s, expected every one odd", fifo_counts()));
    end
    if (skip_flush) begin
      force bench.dut.u_out_pack.flush = 1'b0;
      $display("out_pack flush held low (+skip_pack_flush)");
    end
    @(negedge bench.clk);
    release bench.dut.u_row_seq.request_sync;
    if (bench.dut.u_row_seq.bist_busy !== 1'b1) begin
      bench.fail("the forced request started no BIST run");
    end
    if (input_held) begin
      release bench.dut.u_in_stage.block;
    end

    // drain, flush and march, with the input held and the output quiet
    cycles = 1;
    flush_seen = 1'b0;
    flush_odd = 1'b0;
    while (bench.dut.u_row_seq.bist_done_clk !== 1'b1) begin
      if (cycles >= IN_READY_LOW_CYCLES && bench.in_ready !== 1'b0) begin
        bench.fail($sformatf("in_ready high %0d cycles after the BIST start", cycles));
      end
      if (bench.dut.u_row_seq.spine_flush === 1'b1) begin
        flush_seen = 1'b1;
        flush_odd = fifo_counts_odd();
        flush_counts = fifo_counts();
        $display("flush %0d cycles after the start, FIFO counts%s", cycles, flush_counts);
      end
      if (cycles == bench.BIST_DRAIN_CYCLES) begin
        bench.output_barred = 1'b1;
        bench.barred_reason = "after the windows in flight at the BIST start have left";
      end
      if (cycles > CLK_DONE_TIMEOUT_CYCLES) begin
        bench.fail("the clk side did not end the BIST run");
        break;
      end
      @(negedge bench.clk);
      cycles++;
    end
    if (!flush_seen) begin
      bench.fail("no spine flush during the BIST run");
    end else if (odd_at_flush && !flush_odd) begin
      bench.fail($sformatf("FIFO counts at the flush:%s, expected every one odd", flush_counts));
    end
    if (!fifo_counts_zero()) begin
      bench.fail($sformatf("FIFO counts at the end of the BIST run:%s, expected zero", fifo_counts()));
    end
    if (skip_flush) begin
      release bench.dut.u_out_pack.flush;
    end
    $display("BIST done on the clk side %0d cycles after the start", cycles);

    // every beat from here on belongs to the case's next segment
    bench.output_barred = 1'b0;
    beats_before = bench.beats_received;
    bench.next_segment();

    bench.wait_bist_done(bench.BIST_TIMEOUT_CYCLES, done, fails);
    if (bench.in_index >= next_tap_index) begin
      bench.fail("the BIST_STATUS reads overlapped the case's next TAP access");
    end
    if (done !== 1'b1) begin
      bench.fail("BIST_STATUS does not show done");
    end else if (fails !== '0) begin
      bench.fail($sformatf("BIST failed macros %h", fails));
    end else begin
      $display("BIST_STATUS done without fail %0d cycles after the start", bench.cycle - start);
    end
  endtask

  task automatic first_odd_start(input bit skip_flush, input bit odd_at_flush, input int start_delay);
    // first falling edge at which every out_pack FIFO holds an odd count
    do begin
      @(negedge bench.clk);
    end while (!fifo_counts_odd() && bench.in_index < event_index);
    if (!fifo_counts_odd()) begin
      bench.fail($sformatf("no cycle before input word %0d in which every out_pack FIFO held an odd count", event_index));
      bench.finish_run();
    end

    // a later start for the run that must flush odd counts
    repeat (start_delay) begin
      @(negedge bench.clk);
    end
    if (bench.in_index >= event_index) begin
      bench.fail($sformatf("the start, %0d cycles after the first odd counts, reached input word %0d, the case's BIST event", start_delay, event_index));
      bench.finish_run();
    end
    odd_start(skip_flush, !odd_at_flush, odd_at_flush);
  endtask

  // the line's last pair is held back, so that the run meets the second row
  // in flight and the pair is still discarded after it, as the case expects
  task automatic second_row_start(input bit skip_flush, input int start_delay);
    if (last_pair_index <= event_index) begin
      bench.fail($sformatf("no pixel pair follows the case's BIST event at input word %0d", event_index));
      bench.finish_run();
    end
    // the input stage is blocked as BIST blocks it, so the top bench waits on
    // in_ready with the pair offered
    wait (bench.in_index >= last_pair_index - 1);
    force bench.dut.u_in_stage.block = 1'b1;
    input_held = 1'b1;
    $display("input held at cycle %0d, input word %0d, last pair of the line at word %0d", bench.cycle, bench.in_index, last_pair_index);

    // start a fixed delay after every slice took its second row
    wait (second_row_cycle >= 0);
    if (bench.cycle > second_row_cycle + start_delay) begin
      bench.fail($sformatf("every slice took its second row at cycle %0d, and the start point had passed when the input was held", second_row_cycle));
      bench.finish_run();
    end
    $display("second row taken by every slice at cycle %0d", second_row_cycle);
    while (bench.cycle < second_row_cycle + start_delay) begin
      @(negedge bench.clk);
    end
    if (bench.in_index > last_pair_index) begin
      bench.fail($sformatf("the start reached input word %0d, after the line's last pair", bench.in_index));
      bench.finish_run();
    end
    odd_start(skip_flush, 1'b1, 1'b1);
  endtask

  initial begin
    bit skip_flush;
    bit odd_at_flush;
    bit second_row;
    int start_delay;
    skip_flush = $test$plusargs("skip_pack_flush");
    odd_at_flush = $test$plusargs("odd_at_flush");
    second_row = $test$plusargs("second_row");
    start_delay = 0;
    void'($value$plusargs("start_delay=%d", start_delay));

    // the case is loaded and the block reset before judging starts
    @(posedge bench.judging);
    take_over_bist_event();
    if (event_index < 0) begin
      bench.fail("the case holds no BIST event");
      bench.finish_run();
    end

    // BIST_CTRL is written through the TAP while the synchronizer output is
    // held low, so that the TAP reports done for the run, which it does only
    // for a run it requested
    force bench.dut.u_row_seq.request_sync = 1'b0;
    bench.write_bist_ctrl(1'b1);
    repeat (REQUEST_SYNC_CYCLES) begin
      @(negedge bench.clk);
    end
    if (bench.dut.u_tap.bist_request !== 1'b1 || bench.dut.u_row_seq.u_request_sync.stage1 !== 1'b1) begin
      bench.fail("the BIST request did not reach the synchronizer");
    end

    if (second_row) begin
      second_row_start(skip_flush, start_delay);
    end else begin
      first_odd_start(skip_flush, odd_at_flush, start_delay);
    end
    checked = 1'b1;
  end

  final begin
    $display("beats checked %0d, %0d of them after the BIST run", bench.beats_received, bench.beats_received - beats_before);
    if (!checked) begin
      $display("BENCH FAIL the run ended before the odd-count BIST start was checked");
    end
  end

endmodule
