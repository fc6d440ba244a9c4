module tb_mac_tree #(
  parameter int TAPS = 21
);

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                mac_valid = 1'b0;
  logic  [8*TAPS-1:0]  mac_coef = '0;
  logic [10*TAPS-1:0]  mac_pix = '0;
  logic          [1:0] mac_phase = '0;
  logic          [1:0] mac_tag = '0;
  logic                out_valid;
  logic          [9:0] out_pix;
  logic          [1:0] out_phase;
  logic          [1:0] out_tag;

  always #5 clk = ~clk;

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

  logic  [8*TAPS-1:0] coef_list [$];
  logic [10*TAPS-1:0] pix_list [$];
  logic         [1:0] phase_list [$];
  logic         [1:0] tag_list [$];
  logic         [9:0] out_list [$];
  longint             issue_cycle [$];
  longint             cycle = 0;
  int                 seen = 0;
  int                 passed = 0;
  int                 failed = 0;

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
    if (rst_n && out_valid) begin
      if (seen >= out_list.size()) begin
        fail("output without an operation");
      end else if (out_pix !== out_list[seen] || out_phase !== phase_list[seen] || out_tag !== tag_list[seen]) begin
        fail($sformatf("operation %0d gave %0d phase %0d tag %b, expected %0d phase %0d tag %b", seen, out_pix,
                       out_phase, out_tag, out_list[seen], phase_list[seen], tag_list[seen]));
      end else if (cycle - issue_cycle[seen] != u_mac_tree.LATENCY) begin
        fail($sformatf("operation %0d after %0d cycles", seen, cycle - issue_cycle[seen]));
      end else begin
        passed++;
      end
      seen++;
    end
  end

  initial begin
    int                 handle;
    string              path;
    logic  [8*TAPS-1:0] coef;
    logic [10*TAPS-1:0] pix;
    logic         [1:0] phase;
    logic         [1:0] tag;
    logic         [9:0] out;
    int                 index;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(handle, "%h %h %h %h %h", coef, pix, phase, tag, out) == 5) begin
      coef_list.push_back(coef);
      pix_list.push_back(pix);
      phase_list.push_back(phase);
      tag_list.push_back(tag);
      out_list.push_back(out);
    end
    $fclose(handle);
    if (coef_list.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // operations back to back, with an idle cycle now and then
    for (index = 0; index < coef_list.size(); index++) begin
      @(negedge clk);
      mac_valid = 1'b1;
      mac_coef = coef_list[index];
      mac_pix = pix_list[index];
      mac_phase = phase_list[index];
      mac_tag = tag_list[index];
      issue_cycle.push_back(cycle);
      if (index % 5 == 4) begin
        @(negedge clk);
        mac_valid = 1'b0;
        mac_coef = 'x;
        mac_pix = 'x;
        mac_phase = 'x;
        mac_tag = 'x;
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
    end
    @(negedge clk);
    mac_valid = 1'b0;
    repeat (10) @(negedge clk);

    if (seen != coef_list.size()) begin
      fail($sformatf("%0d outputs for %0d operations", seen, coef_list.size()));
    end
    $display("mac_tree TAPS=%0d: %0d passed, %0d failed", TAPS, passed, failed);
    if (failed != 0) begin
      $fatal(1, "mac_tree failed");
    end
    $finish;
  end

endmodule
