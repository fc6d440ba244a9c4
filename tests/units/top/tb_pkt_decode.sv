`timescale 1ns/1ps

module tb_pkt_decode;

  localparam int TAPS = 21;
  localparam int WORDS = (TAPS + 1) / 2;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        beat_valid;
  logic        beat_ready;
  logic [3:0]  beat_kind;
  logic [19:0] beat_data;
  logic        route_valid;
  logic        route_ready;
  logic [1:0]  route_kind;
  logic        route_first;
  logic [19:0] route_data;
  logic        frame_free;
  logic        frame_load;
  logic [7:0]  frame_half;
  logic [11:0] frame_height;
  logic [47:0] frame_strength;
  logic [23:0] frame_coherence;
  logic        load_busy;
  logic        load_grant;
  logic        filter_valid;
  logic [10:0] filter_addr;
  logic [63:0] filter_data;
  logic [6:0]  errors;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  // router stream and filter writes as seen
  logic [1:0]  seen_kind [$];
  logic        seen_first [$];
  logic [19:0] seen_data [$];
  logic [10:0] seen_addr [$];
  logic [63:0] seen_lane [$];
  logic        write_before_grant;
  int          frame_loads;

  always #0.4715 clk = ~clk;

  pkt_decode #(
    .TAPS (TAPS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (1'b0),
    .freeze          (1'b0),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_kind       (beat_kind),
    .beat_data       (beat_data),
    .route_valid     (route_valid),
    .route_ready     (route_ready),
    .route_kind      (route_kind),
    .route_first     (route_first),
    .route_data      (route_data),
    .frame_free      (frame_free),
    .frame_load      (frame_load),
    .frame_half      (frame_half),
    .frame_height    (frame_height),
    .frame_strength  (frame_strength),
    .frame_coherence (frame_coherence),
    .load_busy       (load_busy),
    .load_grant      (load_grant),
    .filter_valid    (filter_valid),
    .filter_addr     (filter_addr),
    .filter_data     (filter_data),
    .errors          (errors)
  );

  // a row sequencer stand-in: the next frame slot frees a few cycles after each load,
  // and a filter load is granted a while after it is asked for
  int free_wait;
  int grant_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_free <= 1'b1;
      free_wait <= 0;
      load_grant <= 1'b0;
      grant_wait <= 0;
      route_ready <= 1'b1;
    end
    else begin
      route_ready <= ($urandom % 4) != 0;
      if (frame_load) begin
        frame_free <= 1'b0;
        free_wait <= 3 + $urandom % 5;
      end
      else if (free_wait > 1) begin
        free_wait <= free_wait - 1;
      end
      else if (free_wait == 1) begin
        free_wait <= 0;
        frame_free <= 1'b1;
      end
      if (!load_busy) begin
        load_grant <= 1'b0;
        grant_wait <= 20;
      end
      else if (grant_wait > 0) begin
        grant_wait <= grant_wait - 1;
      end
      else begin
        load_grant <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && route_valid && route_ready) begin
      seen_kind.push_back(route_kind);
      seen_first.push_back(route_first);
      seen_data.push_back(route_data);
    end
    if (rst_n && filter_valid) begin
      seen_addr.push_back(filter_addr);
      seen_lane.push_back(filter_data);
      if (!load_grant) begin
        write_before_grant <= 1'b1;
      end
    end
    if (rst_n && frame_load) begin
      frame_loads <= frame_loads + 1;
    end
  end

  task automatic restart();
    beat_valid = 1'b0;
    beat_kind = '0;
    beat_data = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    seen_kind.delete();
    seen_first.delete();
    seen_data.delete();
    seen_addr.delete();
    seen_lane.delete();
    write_before_grant = 1'b0;
    frame_loads = 0;
  endtask

  // driven and sampled on the falling edge, where beat_ready is settled for the next rising edge
  task automatic send(input int kind, input logic [19:0] data);
    logic ready_now;
    @(negedge clk);
    beat_valid = 1'b1;
    beat_kind = 4'b0001 << kind;
    beat_data = data;
    do begin
      #0.1;
      ready_now = beat_ready;
      @(negedge clk);
    end while (!ready_now);
    beat_valid = 1'b0;
    if (($urandom % 3) == 0) begin
      @(negedge clk);
    end
  endtask

  task automatic header(input int kind, input int length);
    send(2, {4'(kind), 16'(length)});
  endtask

  task automatic payload(input logic [15:0] word);
    send(3, {4'hA, word});
  endtask

  task automatic settle();
    repeat (40) @(posedge clk);
  endtask

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
      $error("check failed: %s", name);
    end
  endtask

  function automatic logic [7:0] tap_byte(input int filter, input int t);
    return 8'(filter * 37 + t * 11 + 3);
  endfunction

  task automatic send_filter(input int filter, input int words);
    for (int j = 0; j < words; j++) begin
      payload({tap_byte(filter, 2 * j + 1), tap_byte(filter, 2 * j)});
    end
  endtask

  function automatic logic [63:0] expected_lane(input int filter, input int lane);
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < 8; b++) begin
      if (8 * lane + b < TAPS) begin
        word[8*b +: 8] = tap_byte(filter, 8 * lane + b);
      end
    end
    return word;
  endfunction

  task automatic frame(input int pairs, input int lines);
    send(1, '0);
    for (int l = 0; l < lines; l++) begin
      for (int p = 0; p < pairs; p++) begin
        send(0, 20'(l * 1000 + p));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // unknown kind: only bit 0, its payload is taken as its own
    restart();
    header(7, 2);
    payload(16'h1234);
    payload(16'h5678);
    settle();
    check("unknown kind", errors == 7'b0000001);

    // geometry of the wrong length is ignored
    restart();
    header(1, 3);
    payload(16'd128);
    payload(16'd4);
    payload(16'd0);
    send(1, '0);
    settle();
    check("geometry length flag", errors == 7'b0000010);
    check("geometry length ignored", frame_half == 8'd240 && frame_height == 12'd2160);

    // good geometry takes effect at the next frame start
    restart();
    header(1, 2);
    payload(16'd128);
    payload(16'd3);
    check("geometry waits for frame", frame_half == 8'd240);
    frame(64, 3);
    settle();
    check("geometry applied", frame_half == 8'd8 && frame_height == 12'd3 && errors == 7'b0);
    check("frame stream", seen_kind.size() == 1 + 64 * 3 && seen_kind[0] == 2'd1 && seen_data[0][7:0] == 8'd8);
    check("line firsts", seen_first[1] && !seen_first[2] && seen_first[65] && seen_first[129] && !seen_first[192]);

    // out of range geometry
    restart();
    header(1, 2);
    payload(16'd100);
    payload(16'd3);
    header(1, 2);
    payload(16'd128);
    payload(16'd4096);
    send(1, '0);
    settle();
    check("geometry range flag", errors == 7'b0001000);
    check("geometry range ignored", frame_half == 8'd240 && frame_height == 12'd2160);

    // thresholds, and a cut-short threshold packet that must not apply
    restart();
    header(2, 6);
    payload(16'h1111);
    payload(16'h2222);
    payload(16'h3333);
    payload(16'h0044);
    payload(16'h0055);
    payload(16'h0066);
    header(2, 6);
    payload(16'h9999);
    payload(16'h8888);
    send(1, '0);
    settle();
    check("threshold cut flag", errors == 7'b0000100);
    check("thresholds applied", frame_strength == {16'h3333, 16'h2222, 16'h1111} && frame_coherence == {8'h66, 8'h55, 8'h44});

    // payload outside a packet
    restart();
    payload(16'h0001);
    settle();
    check("stray payload", errors == 7'b0000100);

    // filter load across the index wrap, lane packing and the grant
    restart();
    header(3, 1 + 2 * WORDS);
    payload(16'd511);
    send_filter(0, WORDS);
    send_filter(1, WORDS);
    settle();
    check("load errors", errors == 7'b0);
    check("load writes", seen_addr.size() == 6);
    check("no write before grant", !write_before_grant);
    for (int f = 0; f < 2; f++) begin
      for (int k = 0; k < 3; k++) begin
        check($sformatf("filter %0d lane %0d", f, k), seen_addr[3*f+k] == {9'((511 + f) % 512), 2'(k)} && seen_lane[3*f+k] == expected_lane(f, k));
      end
    end

    // a partial filter is dropped
    restart();
    header(3, 1 + WORDS + 5);
    payload(16'd7);
    send_filter(3, WORDS);
    send_filter(4, 5);
    settle();
    check("partial filter flag", errors == 7'b0000010);
    check("partial filter dropped", seen_addr.size() == 3 && seen_addr[0] == {9'd7, 2'd0});

    // a load cut by a frame start, then a load inside the frame
    restart();
    header(1, 2);
    payload(16'd64);
    payload(16'd2);
    header(3, 1 + WORDS);
    payload(16'd9);
    payload(16'h0102);
    send(1, '0);
    send(0, 20'h00001);
    header(3, 1 + WORDS);
    payload(16'd9);
    send_filter(5, WORDS);
    settle();
    check("cut and in-frame load flags", errors == 7'b0010100);
    check("in-frame load discarded", seen_addr.size() == 0);

    // pixel outside a frame, and a frame cut short
    restart();
    header(1, 2);
    payload(16'd64);
    payload(16'd4);
    send(0, 20'h00007);
    send(1, '0);
    for (int p = 0; p < 32 + 10; p++) begin
      send(0, 20'(p));
    end
    send(1, '0);
    settle();
    check("stray pixel and cut flags", errors == 7'b1100000);
    check("cut marker", seen_kind.size() == 1 + 64 + 2 && seen_kind[65] == 2'd2 && seen_data[65][11:0] == 12'd2 && seen_kind[66] == 2'd1);
    for (int p = 43; p < 65; p++) begin
      check("partial line completed with the last pixel", seen_kind[p] == 2'd0 && seen_data[p] == {10'(41 >> 10), 10'(41 >> 10)});
    end
    check("two frame loads", frame_loads == 2);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
