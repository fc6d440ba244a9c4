module tb_lb_write;

  localparam int LINES = 14;
  localparam int MAX_COLS = 128;

  typedef struct {
    int slot;
    int col;
    bit wide;
    logic [39:0] data;
  } beat_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             flush = 1'b0;
  logic             pix_valid = 1'b0;
  logic             pix_ready;
  logic [2:0]       pix_slot = '0;
  logic [8:0]       pix_col = '0;
  logic             pix_wide = 1'b0;
  logic [39:0]      pix_data = '0;
  logic [3:0]       rd_en = '0;
  logic [6:0]       rd_addr = '0;
  logic [3:0]       wr_en;
  logic [3:0][6:0]  wr_addr;
  logic [3:0][63:0] wr_data;
  logic [63:0]      wr_mask;
  logic [3:0][63:0] rd_data;
  logic             fill_valid;
  logic [2:0]       fill_slot;
  logic [8:0]       fill_col;
  logic [5:0]       fill_pending;

  beat_t            stream[$];
  beat_t            in_flight[$];
  logic [9:0]       expected [6][MAX_COLS];
  bit               written [6][MAX_COLS];
  int               errors = 0;
  int               collisions = 0;
  int               beats_written = 0;
  int               wide_beats = 0;
  bit               check_fill = 1'b0;
  int               want_slot;
  int               want_col;
  bit               done = 1'b0;
  bit               streaming = 1'b1;

  always #5 clk = ~clk;

  lb_write u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_slot     (pix_slot),
    .pix_col      (pix_col),
    .pix_wide     (pix_wide),
    .pix_data     (pix_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_col     (fill_col),
    .fill_pending (fill_pending)
  );

  function automatic logic [63:0] prefill(int bank, int addr);
    return {4'h9, 60'(64'h0123_4567_89AB_CDEF * (addr * 4 + bank + 1))};
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lb_ram u_lb (
      .clk        (clk),
      .scan_en    (1'b0),
      .rd_en      (rd_en[b]),
      .rd_addr    (rd_addr),
      .rd_data    (rd_data[b]),
      .wr_en      (wr_en[b]),
      .wr_addr    (wr_addr[b]),
      .wr_data    (wr_data[b]),
      .wr_mask    (wr_mask),
      .bist_sel   (1'b0),
      .bist_ren   (1'b0),
      .bist_wen   (1'b0),
      .bist_raddr (7'd0),
      .bist_waddr (7'd0),
      .bist_wd    (64'd0),
      .bist_wmask (64'd0)
    );

    initial begin
      wait (rst_n);
      for (int a = 0; a < 128; a++) begin
        u_lb.u_ram.mem[a] = prefill(b, a);
      end
    end

    // a read and a write of one word on one edge
    always @(posedge clk) begin
      if (u_lb.u_ram.ren_in && u_lb.u_ram.wen_in && u_lb.u_ram.raddr_in == u_lb.u_ram.waddr_in) begin
        $display("ERROR bank %0d: read and write of word %0d on one edge at %0t", b, u_lb.u_ram.raddr_in, $time);
        errors++;
      end
    end

    // read data is never unknown
    logic read_before = 1'b0;

    always @(posedge clk) begin
      read_before <= rd_en[b];
      if (read_before && ^rd_data[b] === 1'bx) begin
        $display("ERROR bank %0d: unknown read data at %0t", b, $time);
        errors++;
      end
    end

    always @(posedge clk) begin
      if (done) begin
        for (int a = 0; a < 32; a++) begin
          for (int s = 0; s < 6; s++) begin
            logic [9:0] want;
            want = written[s][4*a+b] ? expected[s][4*a+b] : prefill(b, a)[10*s +: 10];
            if (u_lb.u_ram.mem[a][10*s +: 10] !== want) begin
              $display("ERROR bank %0d word %0d slot %0d: %h, expected %h", b, a, s, u_lb.u_ram.mem[a][10*s +: 10], want);
              errors++;
            end
          end
          if (u_lb.u_ram.mem[a][63:60] !== prefill(b, a)[63:60]) begin
            $display("ERROR bank %0d word %0d: bits 63:60 changed", b, a);
            errors++;
          end
        end
      end
    end
  end

  // line stream: wide first beats, wide last beats at col mod 4 of 0 and 2
  initial begin
    for (int line = 0; line < LINES; line++) begin
      int width;
      bit first_wide;
      bit last_wide;
      int col;
      width = line % 3 == 2 ? 22 : 20;
      first_wide = line % 2 == 0;
      last_wide = line % 4 == 1 || line % 4 == 2;
      col = 0;
      while (col < width + 4) begin
        beat_t beat;
        beat.slot = line % 6;
        beat.col = col;
        beat.wide = (col == 0 && first_wide) || (col == width && last_wide);
        beat.data = {$urandom, $urandom};
        stream.push_back(beat);
        col += beat.wide ? 4 : 2;
      end
    end
  end

  // checks first, then bookkeeping, then the next stimulus, all in one process
  always @(posedge clk) begin
    if (streaming) begin
      if (check_fill) begin
        if (!fill_valid || fill_slot != 3'(want_slot) || fill_col != 9'(want_col)) begin
          $display("ERROR fill state %0d %0d %0d, expected slot %0d col %0d", fill_valid, fill_slot, fill_col, want_slot, want_col);
          errors++;
        end
        check_fill <= 1'b0;
      end
      for (int s = 0; s < 6; s++) begin
        bit pending;
        pending = 1'b0;
        foreach (in_flight[i]) begin
          pending |= in_flight[i].col == 0 && in_flight[i].slot == s;
        end
        if (rst_n && fill_pending[s] !== pending) begin
          $display("ERROR fill_pending[%0d] = %b at %0t", s, fill_pending[s], $time);
          errors++;
        end
      end
      if (u_dut.w_valid && u_dut.collide) begin
        collisions++;
      end

      // each write is the oldest accepted beat, decoded to banks, words and slot
      if (wr_en != 4'd0) begin
        beat_t beat;
        logic [3:0] banks;
        beat = in_flight.pop_front();
        banks = 4'd0;
        for (int k = 0; k < (beat.wide ? 4 : 2); k++) begin
          int b;
          b = (beat.col + k) % 4;
          banks[b] = 1'b1;
          if (wr_addr[b] != 7'((beat.col + k) / 4) || wr_data[b][10*beat.slot +: 10] != beat.data[10*k +: 10]) begin
            $display("ERROR write of col %0d: bank %0d word %0d data %h", beat.col + k, b, wr_addr[b], wr_data[b]);
            errors++;
          end
        end
        if (wr_en != banks || wr_mask != 64'(64'h3FF << (10 * beat.slot))) begin
          $display("ERROR banks %b mask %h for beat at col %0d slot %0d", wr_en, wr_mask, beat.col, beat.slot);
          errors++;
        end
        beats_written++;
        wide_beats += beat.wide;
        want_slot <= beat.slot;
        want_col <= beat.col + (beat.wide ? 3 : 1);
        check_fill <= 1'b1;
      end

      // source with random gaps; valid and data hold until accepted
      if (rst_n) begin
        if (pix_valid && pix_ready) begin
          beat_t beat;
          beat = stream.pop_front();
          in_flight.push_back(beat);
          for (int k = 0; k < (beat.wide ? 4 : 2); k++) begin
            expected[beat.slot][beat.col + k] = beat.data[10*k +: 10];
            written[beat.slot][beat.col + k] = 1'b1;
          end
        end
        if ((!pix_valid || pix_ready) && stream.size() != 0) begin
          pix_valid <= $urandom_range(9) < 7;
          pix_slot <= 3'(stream[0].slot);
          pix_col <= 9'(stream[0].col);
          pix_wide <= stream[0].wide;
          pix_data <= stream[0].wide ? stream[0].data : {20'hxxxxx, stream[0].data[19:0]};
        end
        else if (pix_valid && pix_ready) begin
          pix_valid <= 1'b0;
        end
      end

      // reads, often at the word of the newest beat
      if (rst_n && $urandom_range(1) == 1) begin
        int col;
        col = in_flight.size() != 0 && $urandom_range(1) == 1 ? in_flight[in_flight.size() - 1].col + $urandom_range(1) : $urandom_range(25);
        rd_en <= 4'(1 << (col % 4));
        rd_addr <= 7'(col / 4);
      end
      else begin
        rd_en <= 4'd0;
      end
    end
  end

  initial begin
    if ($test$plusargs("no_hold")) begin
      force u_dut.collide = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (stream.size() != 0 || in_flight.size() != 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    done <= 1'b1;
    @(posedge clk);
    done <= 1'b0;
    @(posedge clk);
    // flush with a beat held in the buffer returns the write state to its reset value
    streaming = 1'b0;
    @(negedge clk);
    force pix_valid = 1'b1;
    force pix_col = 9'd0;
    force pix_slot = 3'd3;
    @(negedge clk);
    release pix_valid;
    release pix_col;
    release pix_slot;
    pix_valid = 1'b0;
    flush = 1'b1;
    if (!u_dut.head_valid || fill_pending != 6'b001000) begin
      $display("ERROR the beat before the flush was not held");
      errors++;
    end
    @(negedge clk);
    flush = 1'b0;
    if (fill_valid || fill_pending != 6'd0 || pix_ready || u_dut.head_valid || u_dut.w_valid) begin
      $display("ERROR state after flush: fill %b pending %b ready %b", fill_valid, fill_pending, pix_ready);
      errors++;
    end
    @(negedge clk);
    if (!pix_ready) begin
      $display("ERROR pix_ready low after flush");
      errors++;
    end
    $display("lb_write: %0d beats written, %0d wide, %0d collision holds, %0d errors", beats_written, wide_beats, collisions, errors);
    if (collisions == 0) begin
      $display("ERROR no collision was exercised");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "lb_write test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "lb_write test timed out");
  end

endmodule
