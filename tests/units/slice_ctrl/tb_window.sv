module tb_window;

  localparam int COUNT = 12;
  localparam int QUAD_DELAY = 29;
  localparam int ROWS = 14;
  localparam int FLUSH_ROW = 10;
  localparam int ROW_GAP = 2;

  typedef enum int {FREE, CHASE, STARVE, HOLD} mode_t;

  typedef struct {
    logic [14:0] slots;
    bit          first;
    mode_t       mode;
  } row_t;

  typedef struct {
    int          time_due;
    logic [249:0] pix;
    logic [1:0]  tag;
  } win_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             flush = 1'b0;
  logic             hold = 1'b0;
  logic             row_valid = 1'b0;
  logic [14:0]      row_slots = '0;
  logic [8:0]       row_count = 9'(COUNT);
  logic             row_first = 1'b0;
  logic             row_taken;
  logic             row_done;
  logic             quad_free = 1'b0;
  logic             quad_valid;
  logic             idle;
  logic             fill_valid = 1'b0;
  logic [2:0]       fill_slot = '0;
  logic [8:0]       fill_col = '0;
  logic [5:0]       fill_pending = '0;
  logic [3:0]       rd_en;
  logic [6:0]       rd_addr;
  logic [3:0][63:0] rd_data;
  logic             issue;
  logic             win_valid;
  logic [249:0]     win_pix;
  logic [1:0]       win_tag;

  row_t             rows[$];
  row_t             sent[$];
  row_t             current;
  win_t             windows[$];
  logic [QUAD_DELAY-1:0] quad_pipe = '0;
  int               cycle = 0;
  int               errors = 0;
  int               next_row = 0;
  int               rows_started = 0;
  int               row_credit = 1;
  int               expect_col = 0;
  int               last_read = -10;
  int               last_issue = -10;
  int               last_done = -10;
  int               issued = 0;
  int               freed = 0;
  int               quads = 0;
  int               most_outstanding = 0;
  int               stall_cycles = 0;
  int               chase_waits = 0;
  int               hold_cycles = 0;
  int               row_gaps[$];
  bit               prev_hold = 1'b0;
  bit               prev_fill_valid = 1'b0;
  logic [2:0]       prev_fill_slot = '0;
  logic [8:0]       prev_fill_col = '0;
  logic [5:0]       prev_fill_pending = '0;
  bit               flushing = 1'b0;
  bit               flushed = 1'b0;
  int               flush_cycle = 0;

  always #5 clk = ~clk;

  window u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .hold         (hold),
    .row_valid    (row_valid),
    .row_slots    (row_slots),
    .row_count    (row_count),
    .row_first    (row_first),
    .row_taken    (row_taken),
    .row_done     (row_done),
    .quad_free    (quad_free),
    .quad_valid   (quad_valid),
    .idle         (idle),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_col     (fill_col),
    .fill_pending (fill_pending),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .issue        (issue),
    .win_valid    (win_valid),
    .win_pix      (win_pix),
    .win_tag      (win_tag)
  );

  function automatic logic [9:0] pixel(int slot, int col);
    return 10'(slot * 151 + col * 37 + 5);
  endfunction

  function automatic logic [2:0] slot_of(logic [14:0] slots, int y);
    return slots[3*y +: 3];
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lb_ram u_lb (
      .clk        (clk),
      .scan_en    (1'b0),
      .rd_en      (rd_en[b]),
      .rd_addr    (rd_addr),
      .rd_data    (rd_data[b]),
      .wr_en      (1'b0),
      .wr_addr    (7'd0),
      .wr_data    (64'd0),
      .wr_mask    (64'd0),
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
        for (int s = 0; s < 6; s++) begin
          u_lb.u_ram.mem[a][10*s +: 10] = pixel(s, 4 * a + b);
        end
        u_lb.u_ram.mem[a][63:60] = 4'h0;
      end
      if (b == 1 && $test$plusargs("corrupt")) begin
        u_lb.u_ram.mem[2][10*3 + 4] = ~u_lb.u_ram.mem[2][10*3 + 4];
      end
    end
  end

  // rows: slots are a rotation of 0..5, one row in three repeats a line as at a frame edge
  initial begin
    for (int r = 0; r < ROWS; r++) begin
      row_t row;
      for (int y = 0; y < 5; y++) begin
        int line;
        line = r + y - 2;
        if (r % 3 == 0 && line < r) begin
          line = r;
        end
        row.slots[3*y +: 3] = 3'((line + 12) % 6);
      end
      row.first = r == 0 || r == FLUSH_ROW + 1;
      row.mode = r < 4 ? FREE : r < 6 ? CHASE : r < 8 ? STARVE : HOLD;
      rows.push_back(row);
    end
  end

  function automatic logic [249:0] expected_window(logic [14:0] slots, int i);
    logic [249:0] pix;
    for (int y = 0; y < 5; y++) begin
      for (int x = 0; x < 5; x++) begin
        pix[10*(y*5+x) +: 10] = pixel(slot_of(slots, y), i + x);
      end
    end
    return pix;
  endfunction

  assign quad_valid = quad_pipe[QUAD_DELAY-1];

  always @(posedge clk) begin
    int col;
    cycle++;
    quad_pipe <= {quad_pipe[QUAD_DELAY-2:0], issue};

    // reads at the line-buffer pins
    col = -1;
    for (int b = 0; b < 4; b++) begin
      if (rd_en[b]) begin
        col = int'(rd_addr) * 4 + b;
      end
    end
    if (rst_n && $countones(rd_en) > 1) begin
      $display("ERROR two banks read in one cycle at %0d", cycle);
      errors++;
    end
    if (col >= 0) begin
      if (col == 0) begin
        if (expect_col != 0) begin
          $display("ERROR row started while the last one expected col %0d", expect_col);
          errors++;
        end
        current = sent.pop_front();
        rows_started++;
        if (last_done > 0 && current.mode == FREE && cycle - last_done != ROW_GAP) begin
          $display("ERROR free-running row started %0d cycles after row_done", cycle - last_done);
          errors++;
        end
        if (last_done > 0) begin
          row_gaps.push_back(cycle - last_done);
        end
      end
      else if (col != expect_col) begin
        $display("ERROR read of col %0d, expected %0d at %0d", col, expect_col, cycle);
        errors++;
      end
      if (col >= 1 && col <= 4 && last_read != cycle - 1) begin
        $display("ERROR priming read of col %0d not back to back", col);
        errors++;
      end
      if (col >= 5 && cycle - last_issue < 4) begin
        $display("ERROR window issued %0d cycles after the last", cycle - last_issue);
        errors++;
      end
      if ((col == 0 || col >= 5) && prev_hold) begin
        $display("ERROR read of col %0d decided while hold was high", col);
        errors++;
      end
      for (int y = 0; y < 5; y++) begin
        logic [2:0] s;
        s = slot_of(current.slots, y);
        if (prev_fill_pending[s] || (prev_fill_valid && prev_fill_slot == s && (col == 0 ? 4 : col) > prev_fill_col)) begin
          $display("ERROR read of col %0d of slot %0d ahead of the line write", col, s);
          errors++;
        end
      end
      if (row_done != (col == COUNT + 3)) begin
        $display("ERROR row_done %b at read of col %0d", row_done, col);
        errors++;
      end
      if (col >= 4) begin
        win_t w;
        w.time_due = cycle + 3;
        w.pix = expected_window(current.slots, col - 4);
        w.tag = {col == COUNT + 3, current.first && col == 4};
        windows.push_back(w);
        last_issue = cycle;
        issued++;
      end
      last_read = cycle;
      expect_col = col == COUNT + 3 ? 0 : col + 1;
      if (col == COUNT + 3) begin
        last_done = cycle;
      end
    end
    else if (row_done) begin
      $display("ERROR row_done without a read");
      errors++;
    end
    if (issue != (col >= 4)) begin
      $display("ERROR issue flag %b for read of col %0d", issue, col);
      errors++;
    end

    // windows, three cycles after their issue read
    if (win_valid) begin
      win_t w;
      w = windows.pop_front();
      if (w.time_due != cycle || win_pix !== w.pix || win_tag !== w.tag) begin
        $display("ERROR window due at %0d seen at %0d, tag %b expected %b, pixels match %b", w.time_due, cycle, win_tag, w.tag, win_pix === w.pix);
        errors++;
      end
    end

    // output credits
    if (quad_valid) begin
      quads++;
    end
    if (quad_free) begin
      freed += 2;
    end
    if (issued - freed > 16) begin
      $display("ERROR %0d windows hold credits", issued - freed);
      errors++;
    end
    if (issued - freed > most_outstanding) begin
      most_outstanding = issued - freed;
    end

    // the top's side: row credit, quad returns, hold and line fill
    prev_hold = hold;
    prev_fill_valid = fill_valid;
    prev_fill_slot = fill_slot;
    prev_fill_col = fill_col;
    prev_fill_pending = fill_pending;
    if (row_taken) begin
      row_credit++;
    end
    row_valid <= 1'b0;
    quad_free <= 1'b0;
    flush <= 1'b0;
    // a chased row is sent once its newest line has begun, after the last chased line is complete
    if (rst_n && !flushing && row_credit > 0 && next_row < ROWS && !(next_row == FLUSH_ROW + 1 && !flushed) && !(rows[next_row].mode == CHASE && (fill_pending != 6'd0 || (fill_valid && fill_col < 9'(COUNT + 3))))) begin
      if (rows[next_row].mode == CHASE) begin
        fill_pending <= 6'(1 << slot_of(rows[next_row].slots, 4));
      end
      row_valid <= 1'b1;
      row_slots <= rows[next_row].slots;
      row_first <= rows[next_row].first;
      sent.push_back(rows[next_row]);
      next_row++;
      row_credit--;
    end
    if (current.mode == STARVE && issued - freed == 16) begin
      stall_cycles++;
    end
    if (quads - freed >= 2 && !(current.mode == STARVE && stall_cycles < 60) && $urandom_range(3) == 0) begin
      quad_free <= 1'b1;
    end
    if (fill_pending != 6'd0 && $urandom_range(15) == 0) begin
      fill_slot <= 3'($clog2(fill_pending));
      fill_col <= 9'd1;
      fill_valid <= 1'b1;
      fill_pending <= 6'd0;
    end
    else if (fill_valid && fill_col < 9'(COUNT + 3) && $urandom_range(11) == 0) begin
      fill_col <= fill_col + 9'd2;
    end
    if (fill_valid && (expect_col == 0 ? 4 : expect_col) > fill_col && slot_of(current.slots, 4) == fill_slot) begin
      chase_waits++;
    end
    hold <= current.mode == HOLD && $urandom_range(3) == 0;
    if (hold) begin
      hold_cycles++;
    end

    // flush in the middle of a row: hold, let the windows in flight leave, flush
    if (!flushed && !flushing && rows_started == FLUSH_ROW + 1 && expect_col == 8) begin
      flushing <= 1'b1;
      flush_cycle <= cycle;
    end
    if (flushing) begin
      hold <= 1'b1;
      if (cycle == flush_cycle + 40) begin
        flush <= 1'b1;
      end
      if (cycle == flush_cycle + 43) begin
        if (u_dut.credits != 5'd16 || u_dut.act_valid || u_dut.pend_valid || !idle) begin
          $display("ERROR state after flush: credits %0d active %b pending %b idle %b", u_dut.credits, u_dut.act_valid, u_dut.pend_valid, idle);
          errors++;
        end
        flushing <= 1'b0;
        flushed <= 1'b1;
        hold <= 1'b0;
        sent.delete();
        expect_col = 0;
        row_credit = 1;
        issued = 0;
        freed = 0;
        quads = 0;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (next_row != ROWS || sent.size() != 0 || expect_col != 0) begin
      @(posedge clk);
    end
    repeat (QUAD_DELAY + 8) @(posedge clk);
    if (!idle) begin
      $display("ERROR not idle at the end");
      errors++;
    end
    if (windows.size() != 0) begin
      $display("ERROR %0d windows never came out", windows.size());
      errors++;
    end
    if (most_outstanding != 16 || stall_cycles < 60) begin
      $display("ERROR credit stall not reached: %0d outstanding, %0d stalled cycles", most_outstanding, stall_cycles);
      errors++;
    end
    if (chase_waits == 0 || hold_cycles == 0) begin
      $display("ERROR chase or hold not exercised");
      errors++;
    end
    $display("window: %0d rows started, row gaps %p, %0d chase waits, %0d hold cycles, %0d credit-stall cycles, %0d errors", rows_started, row_gaps, chase_waits, hold_cycles, stall_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "window test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "window test timed out");
  end

endmodule
