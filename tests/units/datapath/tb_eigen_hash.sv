module tb_eigen_hash;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               ten_valid = 1'b0;
  logic        [23:0] ten_a = '0;
  logic signed [24:0] ten_b = '0;
  logic        [23:0] ten_c = '0;
  logic         [1:0] ten_tag = '0;
  logic        [47:0] thr_s = '0;
  logic        [23:0] thr_k = '0;
  logic               hash_valid;
  logic         [6:0] hash_bucket;
  logic         [1:0] hash_tag;

  always #5 clk = ~clk;

  eigen_hash u_eigen_hash (
    .clk         (clk),
    .rst_n       (rst_n),
    .ten_valid   (ten_valid),
    .ten_a       (ten_a),
    .ten_b       (ten_b),
    .ten_c       (ten_c),
    .ten_tag     (ten_tag),
    .thr_s       (thr_s),
    .thr_k       (thr_k),
    .hash_valid  (hash_valid),
    .hash_bucket (hash_bucket),
    .hash_tag    (hash_tag)
  );

  logic [23:0] a_list [$];
  logic [24:0] b_list [$];
  logic [23:0] c_list [$];
  logic  [1:0] tag_list [$];
  logic [47:0] s_list [$];
  logic [23:0] k_list [$];
  logic  [6:0] bucket_list [$];
  longint      issue_cycle [$];
  longint      cycle = 0;
  int          seen = 0;
  int          passed = 0;
  int          failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the next-value thresholds change on every cycle but while a sof tensor is in flight
  longint hold_until = 0;

  always @(negedge clk) begin
    if (cycle > hold_until) begin
      thr_s = {$urandom, $urandom};
      thr_k = $urandom;
    end
  end

  task automatic fail(input string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && hash_valid) begin
      if (seen >= bucket_list.size()) begin
        fail("bucket without a tensor");
      end else if (hash_bucket !== bucket_list[seen] || hash_tag !== tag_list[seen]) begin
        fail($sformatf("tensor %0d (%h %h %h) bucket %0d tag %b, expected %0d tag %b", seen, a_list[seen],
                       b_list[seen], c_list[seen], hash_bucket, hash_tag, bucket_list[seen], tag_list[seen]));
      end else if (cycle - issue_cycle[seen] != u_eigen_hash.LATENCY) begin
        fail($sformatf("tensor %0d bucket after %0d cycles", seen, cycle - issue_cycle[seen]));
      end else begin
        passed++;
      end
      seen++;
    end
  end

  initial begin
    int          handle;
    string       path;
    logic [23:0] a;
    logic [24:0] b;
    logic [23:0] c;
    logic  [1:0] tag;
    logic [47:0] s;
    logic [23:0] k;
    logic  [6:0] bucket;
    int          index;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(handle, "%h %h %h %h %h %h %h", a, b, c, tag, s, k, bucket) == 7) begin
      a_list.push_back(a);
      b_list.push_back(b);
      c_list.push_back(c);
      tag_list.push_back(tag);
      s_list.push_back(s);
      k_list.push_back(k);
      bucket_list.push_back(bucket);
    end
    $fclose(handle);
    if (a_list.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (index = 0; index < a_list.size(); index++) begin
      @(negedge clk);
      ten_valid = 1'b1;
      ten_a = a_list[index];
      ten_b = b_list[index];
      ten_c = c_list[index];
      ten_tag = tag_list[index];
      if (tag_list[index][0]) begin
        thr_s = s_list[index];
        thr_k = k_list[index];
        hold_until = cycle + u_eigen_hash.LATENCY;
      end
      issue_cycle.push_back(cycle);
      @(negedge clk);
      ten_valid = 1'b0;
      ten_a = 'x;
      ten_b = 'x;
      ten_c = 'x;
      ten_tag = 'x;
      repeat ((index % 2 == 0) ? 2 + $urandom_range(0, 4) : 2) @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (seen != a_list.size()) begin
      fail($sformatf("%0d buckets for %0d tensors", seen, a_list.size()));
    end
    $display("eigen_hash: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "eigen_hash failed");
    end
    $finish;
  end

endmodule
