`timescale 1ns/1ps

module tb_stripe_router;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             route_valid;
  logic             route_ready;
  logic [1:0]       route_kind;
  logic             route_first;
  logic [19:0]      route_data;
  logic [5:0]       slot_free;
  logic             line_start;
  logic [2:0]       line_slot;
  logic             line_parity;
  logic             line_frame_first;
  logic             line7_begun;
  logic             cut_valid;
  logic [11:0]      cut_lines;
  logic [7:0]       pix_valid;
  logic [7:0]       pix_ready;
  logic [7:0][2:0]  pix_slot;
  logic [7:0][8:0]  pix_col;
  logic [7:0]       pix_wide;
  logic [7:0][39:0] pix_data;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic [9:0] lb [8][6][512];
  logic [9:0] image [8][3840];
  int         width;
  int         sw;
  int         begun7;
  int         cuts;
  int         cut_value;
  int         wide_beats [8];
  int         bad_wide;
  int         early_cut;
  int         starts_on_busy_slot;
  logic [5:0] slot_free_q;
  logic       full_rate;

  always #0.4715 clk = ~clk;

  stripe_router dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (1'b0),
    .route_valid      (route_valid),
    .route_ready      (route_ready),
    .route_kind       (route_kind),
    .route_first      (route_first),
    .route_data       (route_data),
    .slot_free        (slot_free),
    .line_start       (line_start),
    .line_slot        (line_slot),
    .line_parity      (line_parity),
    .line_frame_first (line_frame_first),
    .line7_begun      (line7_begun),
    .cut_valid        (cut_valid),
    .cut_lines        (cut_lines),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_slot         (pix_slot),
    .pix_col          (pix_col),
    .pix_wide         (pix_wide),
    .pix_data         (pix_data)
  );

  // slices accept with random stalls and write their line buffers
  always @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= '0;
      begun7 <= 0;
      cuts <= 0;
    end
    else begin
      for (int s = 0; s < 8; s++) begin
        pix_ready[s] <= full_rate || ($urandom % 5) != 0;
        if (pix_valid[s] && pix_ready[s]) begin
          for (int k = 0; k < (pix_wide[s] ? 4 : 2); k++) begin
            lb[s][pix_slot[s]][pix_col[s] + 9'(k)] <= pix_data[s][10*k +: 10];
          end
          if (pix_wide[s]) begin
            wide_beats[s] <= wide_beats[s] + 1;
            if (!((s == 0 && pix_col[s] == 9'd0) || (s == 7 && pix_col[s] == 9'(sw)))) begin
              bad_wide <= bad_wide + 1;
            end
          end
        end
      end
      if (line7_begun) begin
        begun7 <= begun7 + 1;
      end
      if (cut_valid) begin
        cuts <= cuts + 1;
        cut_value <= cut_lines;
        if (pix_valid[6] || pix_valid[7]) begin
          early_cut <= early_cut + 1;
        end
      end
      // the slot mask flickers; a line may start only on a slot shown free
      slot_free <= full_rate ? 6'h3F : 6'($urandom) | 6'($urandom);
      slot_free_q <= slot_free;
      if (line_start && !slot_free_q[line_slot]) begin
        starts_on_busy_slot <= starts_on_busy_slot + 1;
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

  // driven and sampled on the falling edge, where route_ready is settled for the next rising edge
  task automatic push(input logic [1:0] kind, input logic first, input logic [19:0] data);
    logic ready_now;
    @(negedge clk);
    route_valid = 1'b1;
    route_kind = kind;
    route_first = first;
    route_data = data;
    do begin
      #0.1;
      ready_now = route_ready;
      @(negedge clk);
    end while (!ready_now);
    route_valid = 1'b0;
    if (!full_rate && ($urandom % 4) == 0) begin
      @(negedge clk);
    end
  endtask

  // back-to-back pairs, each pushed on the cycle after the last
  task automatic stream_lines(input int w, input int lines, output int cycles);
    int start;
    int accepted;
    start = 0;
    accepted = 0;
    @(negedge clk);
    route_valid = 1'b1;
    route_kind = 2'd0;
    for (int l = 0; l < lines; l++) begin
      for (int p = 0; p < w / 2; p++) begin
        route_first = p == 0;
        route_data = {image[l][2*p+1], image[l][2*p]};
        #0.1;
        while (!route_ready) begin
          @(negedge clk);
          cycles++;
          #0.1;
        end
        @(negedge clk);
        cycles++;
      end
    end
    route_valid = 1'b0;
  endtask

  function automatic logic [9:0] pixel(input int line, input int col);
    int c;
    c = col < 0 ? 0 : col >= width ? width - 1 : col;
    return image[line][c];
  endfunction

  task automatic run_frame(input int w, input int lines, input int partial, input int first_slot);
    int errors;
    width = w;
    sw = w / 8;
    for (int l = 0; l < lines + 1; l++) begin
      for (int c = 0; c < w; c++) begin
        image[l][c] = 10'($urandom);
      end
    end
    push(2'd1, 1'b0, 20'(sw / 2));
    for (int l = 0; l < lines + (partial > 0 ? 1 : 0); l++) begin
      for (int p = 0; p < (l < lines ? w / 2 : partial); p++) begin
        push(2'd0, p == 0, {image[l][2*p+1], image[l][2*p]});
      end
    end
    if (partial > 0) begin
      push(2'd2, 1'b0, 20'(lines));
    end
    repeat (60) @(posedge clk);
    // every complete line, in every stripe, with overlaps and edge copies
    errors = 0;
    for (int l = 0; l < lines; l++) begin
      for (int s = 0; s < 8; s++) begin
        for (int j = 0; j < sw + 4; j++) begin
          if (lb[s][(first_slot + l) % 6][j] !== pixel(l, s * sw - 2 + j)) begin
            errors++;
          end
        end
      end
    end
    check($sformatf("line buffers width %0d", w), errors == 0);
  endtask

  initial begin
    int cycles;
    full_rate = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    route_valid = 1'b0;
    route_kind = '0;
    route_first = 1'b0;
    route_data = '0;
    bad_wide = 0;
    early_cut = 0;
    starts_on_busy_slot = 0;
    for (int s = 0; s < 8; s++) begin
      wide_beats[s] = 0;
    end
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // widths an even and an odd multiple of 16, and the largest
    run_frame(64, 4, 0, 0);
    run_frame(80, 3, 0, 4);
    run_frame(3840, 2, 0, 1);
    check("line7 events", begun7 == 9);
    check("wide beats", wide_beats[0] == 9 && wide_beats[7] == 9 && wide_beats[3] == 0 && bad_wide == 0);

    // a frame cut in its third line
    run_frame(128, 2, 60, 3);
    check("cut marker", cuts == 1 && cut_value == 2 && early_cut == 0);
    check("line7 events with partial", begun7 == 9 + 3);
    check("slot waits", starts_on_busy_slot == 0);

    // sustained rate with every slice ready
    full_rate = 1'b1;
    repeat (4) @(posedge clk);
    push(2'd1, 1'b0, 20'(3840 / 16));
    width = 3840;
    sw = 480;
    cycles = 0;
    stream_lines(3840, 2, cycles);
    check($sformatf("one pair a cycle (%0d cycles for 3840 pairs)", cycles), cycles == 3840);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
