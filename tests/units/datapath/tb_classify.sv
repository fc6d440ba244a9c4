module tb_classify;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               win_valid = 1'b0;
  logic       [249:0] win_pix = '0;
  logic         [1:0] win_tag = '0;
  logic               ten_valid;
  logic        [23:0] ten_a;
  logic signed [24:0] ten_b;
  logic        [23:0] ten_c;
  logic         [1:0] ten_tag;
  logic               hash_valid;
  logic         [6:0] hash_bucket;
  logic         [1:0] hash_tag;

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

  logic [249:0] pix_list [$];
  logic   [1:0] tag_list [$];
  logic  [23:0] a_list [$];
  logic  [24:0] b_list [$];
  logic  [23:0] c_list [$];
  logic   [6:0] bucket_list [$];
  longint       issue_cycle [$];
  longint       cycle = 0;
  int           tensors_seen = 0;
  int           buckets_seen = 0;
  int           passed = 0;
  int           failed = 0;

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
    if (rst_n && ten_valid) begin
      if (tensors_seen >= a_list.size()) begin
        fail("tensor without a window");
      end else if (ten_a !== a_list[tensors_seen] || ten_b !== b_list[tensors_seen]
                   || ten_c !== c_list[tensors_seen] || ten_tag !== tag_list[tensors_seen]) begin
        fail($sformatf("window %0d tensor %h %h %h tag %b, expected %h %h %h tag %b", tensors_seen,
                       ten_a, ten_b, ten_c, ten_tag, a_list[tensors_seen], b_list[tensors_seen],
                       c_list[tensors_seen], tag_list[tensors_seen]));
      end else if (cycle - issue_cycle[tensors_seen] != u_grad_tensor.LATENCY) begin
        fail($sformatf("window %0d tensor after %0d cycles", tensors_seen, cycle - issue_cycle[tensors_seen]));
      end else begin
        passed++;
      end
      tensors_seen++;
    end
    if (rst_n && hash_valid) begin
      if (buckets_seen >= bucket_list.size()) begin
        fail("bucket without a window");
      end else if (hash_bucket !== bucket_list[buckets_seen] || hash_tag !== tag_list[buckets_seen]) begin
        fail($sformatf("window %0d bucket %0d tag %b, expected %0d tag %b", buckets_seen, hash_bucket,
                       hash_tag, bucket_list[buckets_seen], tag_list[buckets_seen]));
      end else if (cycle - issue_cycle[buckets_seen] != u_grad_tensor.LATENCY + u_eigen_hash.LATENCY) begin
        fail($sformatf("window %0d bucket after %0d cycles", buckets_seen, cycle - issue_cycle[buckets_seen]));
      end else begin
        passed++;
      end
      buckets_seen++;
    end
  end

  initial begin
    int           handle;
    string        path;
    logic [249:0] pix;
    logic   [1:0] tag;
    logic  [23:0] a;
    logic  [24:0] b;
    logic  [23:0] c;
    logic   [6:0] bucket;
    int           index;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(handle, "%h %h %h %h %h %h", pix, tag, a, b, c, bucket) == 6) begin
      pix_list.push_back(pix);
      tag_list.push_back(tag);
      a_list.push_back(a);
      b_list.push_back(b);
      c_list.push_back(c);
      bucket_list.push_back(bucket);
    end
    $fclose(handle);
    if (pix_list.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // windows at the closest spacing of four cycles, and at random spacings above it
    for (index = 0; index < pix_list.size(); index++) begin
      @(negedge clk);
      win_valid = 1'b1;
      win_pix = pix_list[index];
      win_tag = tag_list[index];
      issue_cycle.push_back(cycle);
      @(negedge clk);
      win_valid = 1'b0;
      win_pix = {250{1'bx}};
      win_tag = 2'bxx;
      repeat ((index % 3 == 0) ? 2 + $urandom_range(0, 4) : 2) @(negedge clk);
    end
    repeat (40) @(negedge clk);

    if (buckets_seen != pix_list.size()) begin
      fail($sformatf("%0d buckets for %0d windows", buckets_seen, pix_list.size()));
    end
    $display("classify: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "classify failed");
    end
    $finish;
  end

endmodule
