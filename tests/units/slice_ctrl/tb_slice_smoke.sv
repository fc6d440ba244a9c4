module tb_slice_smoke #(
  parameter int TAPS = 21
);

  localparam int SW = 16;
  localparam int HEIGHT = 4;
  localparam int FIRST_LINE = 9;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [2:0]  pix_slot = '0;
  logic [8:0]  pix_col = '0;
  logic        pix_wide = 1'b0;
  logic [39:0] pix_data = '0;
  logic        row_valid = 1'b0;
  logic [14:0] row_slots = '0;
  logic [8:0]  row_count = 9'(SW);
  logic        row_first = 1'b0;
  logic        row_taken;
  logic        row_done;
  logic        quad_valid;
  logic [39:0] quad_data;
  logic        quad_sof;
  logic        quad_eol;
  logic        quad_free = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_sel = '0;
  logic [10:0] cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  logic        hold = 1'b0;
  logic        flush = 1'b0;
  logic        idle;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [9:0]  bist_fail;
  logic        scan_out;

  int          errors = 0;
  int          quads = 0;
  int          rows_taken = 0;
  int          rows_done = 0;
  int          unfreed = 0;
  int          bist_cycles = 0;

  always #5 clk = ~clk;

  vaslui_slice #(
    .TAPS (TAPS)
  ) u_dut (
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
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  function automatic logic [9:0] pixel(int line, int col);
    return 10'((line * 211 + col * 53 + 17) % 1024);
  endfunction

  function automatic int clamp_line(int line);
    return line < 0 ? 0 : line > HEIGHT - 1 ? HEIGHT - 1 : line;
  endfunction

  // phase p copies one neighbour at half scale: (0,0), (0,1), (1,0), (1,1), taps 0, 3, 4 and 8
  function automatic logic [9:0] phase_value(int row, int window, int phase);
    int y;
    int x;
    y = phase / 2;
    x = phase % 2;
    return 10'((int'(pixel(FIRST_LINE + clamp_line(row + y), window + 2 + x)) + 1) / 2);
  endfunction

  task automatic cfg_write(logic [1:0] sel, logic [10:0] addr, logic [63:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_sel = sel;
    cfg_addr = addr;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic load_filters();
    for (int f = 0; f < 512; f++) begin
      logic [8*TAPS-1:0] vector;
      int tap;
      vector = '0;
      tap = f % 4 == 0 ? 0 : f % 4 == 1 ? 3 : f % 4 == 2 ? 4 : 8;
      vector[8*tap +: 8] = 8'd64;
      for (int lane = 0; lane < 3; lane++) begin
        cfg_write(2'd0, {9'(f), 2'(lane)}, 64'(vector >> (64 * lane)));
      end
    end
  endtask

  task automatic write_line(int line);
    for (int col = 0; col < SW + 4; col += 2) begin
      @(negedge clk);
      pix_valid = 1'b1;
      pix_slot = 3'(line % 6);
      pix_col = 9'(col);
      pix_wide = 1'b0;
      pix_data = {20'd0, pixel(line, col + 1), pixel(line, col)};
      @(posedge clk);
      while (!pix_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  task automatic send_row(int row);
    logic [14:0] slots;
    for (int y = 0; y < 5; y++) begin
      slots[3*y +: 3] = 3'((FIRST_LINE + clamp_line(row % HEIGHT + y - 2)) % 6);
    end
    while (rows_taken < row) begin
      @(negedge clk);
    end
    @(negedge clk);
    row_valid = 1'b1;
    row_slots = slots;
    row_first = row % HEIGHT == 0;
    @(negedge clk);
    row_valid = 1'b0;
  endtask

  // out_pack stand-in: two quads freed a beat, a few cycles late
  always @(posedge clk) begin
    quad_free <= 1'b0;
    if (row_taken) begin
      rows_taken++;
    end
    if (row_done) begin
      rows_done++;
    end
    if (quad_valid) begin
      int row;
      int window;
      logic [39:0] want;
      row = (quads / SW) % HEIGHT;
      window = quads % SW;
      for (int p = 0; p < 4; p++) begin
        want[10*p +: 10] = phase_value(row, window, p);
      end
      if (quad_data !== want || quad_sof !== (quads % (HEIGHT * SW) == 0) || quad_eol !== (window == SW - 1)) begin
        $display("ERROR quad %0d (row %0d window %0d): %h sof %b eol %b, expected %h", quads, row, window, quad_data, quad_sof, quad_eol, want);
        errors++;
      end
      quads++;
      unfreed++;
    end
    if (!rst_n) begin
      unfreed = 0;
    end
    if (unfreed >= 2 && $urandom_range(3) == 0) begin
      quad_free <= 1'b1;
      unfreed -= 2;
    end
  end

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    load_filters();
    for (int line = 0; line < HEIGHT; line++) begin
      write_line(FIRST_LINE + line);
    end
    for (int row = 0; row < HEIGHT; row++) begin
      send_row(row);
    end
    while (quads < HEIGHT * SW) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (!idle || rows_done != HEIGHT) begin
      $display("ERROR idle %b with %0d rows done", idle, rows_done);
      errors++;
    end

    // rst_n in the middle of a frame, then the frame again from its first row
    fork
      for (int row = 0; row < HEIGHT; row++) begin
        send_row(HEIGHT + row);
      end
      begin
        repeat (90) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    repeat (40) @(negedge clk);
    if (!idle) begin
      $display("ERROR not idle after rst_n");
      errors++;
    end
    quads = 0;
    unfreed = 0;
    rows_taken = 0;
    rows_done = 0;
    for (int row = 0; row < HEIGHT; row++) begin
      send_row(row);
    end
    while (quads < HEIGHT * SW) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);

    // memory test through the slice ports
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    bist_cycles = 1;
    while (bist_done !== 1'b1 && bist_cycles < 10000) begin
      @(negedge clk);
      bist_cycles++;
    end
    if (bist_done !== 1'b1 || bist_fail !== 10'd0) begin
      $display("ERROR bist done %b fail %b", bist_done, bist_fail);
      errors++;
    end
    $display("slice smoke: %0d quads in %0d rows, bist %0d cycles from the bist_start port, %0d errors", quads, rows_done, bist_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "slice smoke test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "slice smoke test timed out");
  end

endmodule
