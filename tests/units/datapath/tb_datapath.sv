module tb_datapath #(
  parameter int TAPS = 21
);

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                win_valid = 1'b0;
  logic        [249:0] win_pix = '0;
  logic          [1:0] win_tag = '0;
  logic                ten_valid;
  logic         [23:0] ten_a;
  logic signed  [24:0] ten_b;
  logic         [23:0] ten_c;
  logic          [1:0] ten_tag;
  logic                hash_valid;
  logic          [6:0] hash_bucket;
  logic          [1:0] hash_tag;
  logic          [1:0] rd_en;
  logic          [7:0] rd_addr;
  logic        [383:0] rd_data;
  logic          [5:0] wr_en = '0;
  logic          [7:0] wr_addr = '0;
  logic         [63:0] wr_data = '0;
  logic                mac_valid;
  logic  [8*TAPS-1:0]  mac_coef;
  logic [10*TAPS-1:0]  mac_pix;
  logic          [1:0] mac_phase;
  logic          [1:0] mac_tag;
  logic                out_valid;
  logic          [9:0] out_pix;
  logic          [1:0] out_phase;
  logic          [1:0] out_tag;

  always #5 clk = ~clk;

  grad_tensor u_grad_tensor (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_pix   (win_pix),
    .win_tag   (win_tag),
    .ten_valid (ten_valid),
    .ten_a     (ten_a),
    .ten_b     (ten_b),
    .ten_c     (ten_c),
    .ten_tag   (ten_tag)
  );

  eigen_hash u_eigen_hash (
    .clk         (clk),
    .rst_n       (rst_n),
    .ten_valid   (ten_valid),
    .ten_a       (ten_a),
    .ten_b       (ten_b),
    .ten_c       (ten_c),
    .ten_tag     (ten_tag),
    .thr_s       ({16'h8000, 16'h1000, 16'h0100}),
    .thr_k       ({8'd192, 8'd128, 8'd64}),
    .hash_valid  (hash_valid),
    .hash_bucket (hash_bucket),
    .hash_tag    (hash_tag)
  );

  coef_fetch #(
    .TAPS (TAPS)
  ) u_coef_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .win_valid   (win_valid),
    .win_pix     (win_pix),
    .hash_valid  (hash_valid),
    .hash_bucket (hash_bucket),
    .hash_tag    (hash_tag),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .mac_valid   (mac_valid),
    .mac_coef    (mac_coef),
    .mac_pix     (mac_pix),
    .mac_phase   (mac_phase),
    .mac_tag     (mac_tag)
  );

  for (genvar group = 0; group < 2; group++) begin : coef_group
    for (genvar lane = 0; lane < 3; lane++) begin : coef_lane
      coef_ram u_coef_ram (
        .clk       (clk),
        .scan_en   (1'b0),
        .rd_en     (rd_en[group]),
        .rd_addr   (rd_addr),
        .wr_en     (wr_en[3 * group + lane]),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .bist_sel  (1'b0),
        .bist_ce   (1'b0),
        .bist_we   (1'b0),
        .bist_addr (8'd0),
        .bist_wd   (64'd0),
        .rd_data   (rd_data[64 * (3 * group + lane) +: 64])
      );
    end
  end

  mac_tree #(
    .TAPS (TAPS)
  ) u_mac_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .mac_valid (mac_valid),
    .mac_coef  (mac_coef),
    .mac_pix   (mac_pix),
    .mac_phase (mac_phase),
    .mac_tag   (mac_tag),
    .out_valid (out_valid),
    .out_pix   (out_pix),
    .out_phase (out_phase),
    .out_tag   (out_tag)
  );

  int hash_latency = u_grad_tensor.LATENCY + u_eigen_hash.LATENCY;
  int mac_latency = u_grad_tensor.LATENCY + u_eigen_hash.LATENCY + u_coef_fetch.LATENCY;
  int out_latency = u_grad_tensor.LATENCY + u_eigen_hash.LATENCY + u_coef_fetch.LATENCY + u_mac_tree.LATENCY;

  logic        [249:0] pix_list [$];
  logic          [1:0] tag_list [$];
  logic          [6:0] bucket_list [$];
  logic [10*TAPS-1:0]  taps_list [$];
  logic  [8*TAPS-1:0]  coef_list [$];
  logic          [9:0] out_list [$];
  longint              issue_cycle [$];
  longint              cycle = 0;
  int                  buckets_seen = 0;
  int                  macs_seen = 0;
  int                  outs_seen = 0;
  int                  passed = 0;
  int                  failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk) begin
    int window;
    int phase;

    if (rst_n && hash_valid) begin
      if (buckets_seen >= bucket_list.size()) begin
        fail("bucket without a window");
      end else if (hash_bucket !== bucket_list[buckets_seen]) begin
        fail($sformatf("window %0d bucket %0d, expected %0d", buckets_seen, hash_bucket, bucket_list[buckets_seen]));
      end else begin
        passed++;
      end
      buckets_seen++;
    end

    if (rst_n && mac_valid) begin
      window = macs_seen / 4;
      phase = macs_seen % 4;
      if (window >= pix_list.size()) begin
        fail("operation without a window");
      end else if (mac_phase !== 2'(phase) || mac_tag !== tag_list[window]
                   || mac_pix !== taps_list[window] || mac_coef !== coef_list[4 * window + phase]) begin
        fail($sformatf("window %0d operation %0d: phase %0d tag %b coef %h pix %h, expected coef %h pix %h",
                       window, phase, mac_phase, mac_tag, mac_coef, mac_pix, coef_list[4 * window + phase],
                       taps_list[window]));
      end else if (cycle - issue_cycle[window] != mac_latency + phase) begin
        fail($sformatf("window %0d operation %0d after %0d cycles", window, phase, cycle - issue_cycle[window]));
      end else begin
        passed++;
      end
      macs_seen++;
    end

    if (rst_n && out_valid) begin
      window = outs_seen / 4;
      phase = outs_seen % 4;
      if (window >= pix_list.size()) begin
        fail("output without a window");
      end else if (out_phase !== 2'(phase) || out_tag !== tag_list[window]
                   || out_pix !== out_list[4 * window + phase]) begin
        fail($sformatf("window %0d phase %0d: pixel %0d phase %0d tag %b, expected %0d", window, phase, out_pix,
                       out_phase, out_tag, out_list[4 * window + phase]));
      end else if (cycle - issue_cycle[window] != out_latency + phase) begin
        fail($sformatf("window %0d output %0d after %0d cycles", window, phase, cycle - issue_cycle[window]));
      end else begin
        passed++;
      end
      outs_seen++;
    end
  end

  initial begin
    int           handle;
    string        path;
    logic [249:0] pix;
    logic   [1:0] tag;
    logic   [6:0] bucket;
    logic [209:0] taps;
    logic [167:0] coef [4];
    logic   [9:0] out [4];
    int           group;
    int           lane;
    int           address;
    logic  [63:0] word;
    int           index;
    int           phase;

    if (u_coef_fetch.HASH_LATENCY != hash_latency) begin
      $fatal(1, "coef_fetch expects %0d cycles to the bucket, the units take %0d", u_coef_fetch.HASH_LATENCY,
             hash_latency);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // filter load through the write ports, as the configuration writes do
    if (!$value$plusargs("filters=%s", path)) begin
      $fatal(1, "no +filters=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    index = 0;
    while ($fscanf(handle, "%h %h %h %h", group, lane, address, word) == 4) begin
      @(negedge clk);
      wr_en = 6'd1 << (3 * group + lane);
      wr_addr = 8'(address);
      wr_data = word;
      index++;
    end
    $fclose(handle);
    @(negedge clk);
    wr_en = '0;
    wr_addr = 'x;
    wr_data = 'x;
    if (index != 1536) begin
      $fatal(1, "%0d filter words in %s", index, path);
    end

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h", pix, tag, bucket, taps, coef[0], coef[1],
                   coef[2], coef[3], out[0], out[1], out[2], out[3]) == 12) begin
      pix_list.push_back(pix);
      tag_list.push_back(tag);
      bucket_list.push_back(bucket);
      taps_list.push_back(taps[10*TAPS-1:0]);
      for (phase = 0; phase < 4; phase++) begin
        coef_list.push_back(coef[phase][8*TAPS-1:0]);
        out_list.push_back(out[phase]);
      end
    end
    $fclose(handle);
    if (pix_list.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    for (index = 0; index < pix_list.size(); index++) begin
      @(negedge clk);
      win_valid = 1'b1;
      win_pix = pix_list[index];
      win_tag = tag_list[index];
      issue_cycle.push_back(cycle);
      @(negedge clk);
      win_valid = 1'b0;
      win_pix = 'x;
      win_tag = 'x;
      repeat ((index % 4 == 0) ? 2 + $urandom_range(0, 5) : 2) @(negedge clk);
    end
    repeat (50) @(negedge clk);

    if (outs_seen != 4 * pix_list.size() || macs_seen != 4 * pix_list.size()) begin
      fail($sformatf("%0d operations and %0d outputs for %0d windows", macs_seen, outs_seen, pix_list.size()));
    end
    $display("datapath TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed);
    if (failed != 0) begin
      $fatal(1, "datapath failed");
    end
    $finish;
  end

endmodule
