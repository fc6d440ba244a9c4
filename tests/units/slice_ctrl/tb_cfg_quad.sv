module tb_cfg_quad;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_sel = '0;
  logic [10:0] cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  logic [5:0]  coef_wr_en;
  logic [7:0]  coef_wr_addr;
  logic [63:0] coef_wr_data;
  logic [47:0] thr_s;
  logic [23:0] thr_k;
  logic        out_valid = 1'b0;
  logic [9:0]  out_pix = '0;
  logic [1:0]  out_phase = '0;
  logic [1:0]  out_tag = '0;
  logic        quad_valid;
  logic [39:0] quad_data;
  logic        quad_sof;
  logic        quad_eol;
  logic        first_taken = 1'b0;
  int          errors = 0;
  int          quads = 0;

  always #5 clk = ~clk;

  cfg_regs u_cfg_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_sel      (cfg_sel),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .first_taken  (first_taken),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data),
    .thr_s        (thr_s),
    .thr_k        (thr_k)
  );

  quad_out u_quad_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .out_valid  (out_valid),
    .out_pix    (out_pix),
    .out_phase  (out_phase),
    .out_tag    (out_tag),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_sof   (quad_sof),
    .quad_eol   (quad_eol)
  );

  task automatic check(bit ok, string what);
    if (!ok) begin
      $display("ERROR %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic cfg_write(logic [1:0] sel, logic [10:0] addr, logic [63:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_sel = sel;
    cfg_addr = addr;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = 64'hx;
  endtask

  function automatic logic [47:0] s_reset();
    return {16'h8000, 16'h1000, 16'h0100};
  endfunction

  function automatic logic [23:0] k_reset();
    return {8'd192, 8'd128, 8'd64};
  endfunction

  // the write reaches the RAM pins one cycle after the port
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check(thr_s == s_reset() && thr_k == k_reset(), "threshold reset values");
    for (int f = 0; f < 8; f++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [10:0] addr;
        logic [63:0] data;
        addr = {8'(f * 37), 1'(f), 2'(lane)};
        data = {$urandom, $urandom};
        cfg_write(2'd0, addr, data);
        check(coef_wr_en == (lane == 3 ? 6'd0 : 6'(1 << (3 * (f % 2) + lane))), $sformatf("write enables %b for filter %0d lane %0d", coef_wr_en, f, lane));
        check(coef_wr_addr == addr[10:3] && coef_wr_data == data, "write address and data");
        @(negedge clk);
        check(coef_wr_en == 6'd0, "single write pulse");
      end
    end
    check(thr_s == s_reset() && thr_k == k_reset(), "thresholds kept through filter writes");
    cfg_write(2'd1, 11'd0, 64'hFFFF_1234_5678_9ABC);
    cfg_write(2'd2, 11'd0, 64'hFFFF_FFFF_FF33_2211);
    cfg_write(2'd3, 11'd0, 64'd0);
    @(negedge clk);
    check(thr_s == s_reset() && thr_k == k_reset(), "thresholds held until a first row starts");
    first_taken = 1'b1;
    @(negedge clk);
    first_taken = 1'b0;
    check(thr_s == 48'h1234_5678_9ABC && thr_k == 24'h33_2211, "threshold loads");
    cfg_write(2'd1, 11'd0, 64'h0);
    @(negedge clk);
    check(thr_s == 48'h1234_5678_9ABC, "a later write does not reach the copy");
    check(coef_wr_en == 6'd0, "no RAM write for thresholds");
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(thr_s == s_reset() && thr_k == k_reset(), "thresholds after reset");

    // quads: four phases on consecutive cycles, quad register after phase 3
    for (int q = 0; q < 6; q++) begin
      logic [39:0] want;
      want = {$urandom, $urandom};
      for (int p = 0; p < 4; p++) begin
        @(negedge clk);
        out_valid = 1'b1;
        out_phase = 2'(p);
        out_pix = want[10*p +: 10];
        out_tag = 2'(q);
      end
      @(negedge clk);
      out_valid = 1'b0;
      check(quad_valid && quad_data == want && quad_sof == q[0] && quad_eol == q[1], $sformatf("quad %0d: %h expected %h", q, quad_data, want));
      quads++;
      repeat (q % 3) @(negedge clk);
      check(!quad_valid || q % 3 == 0, "single quad_valid");
    end

    $display("cfg_regs and quad_out: %0d quads, %0d errors", quads, errors);
    if (errors != 0) begin
      $fatal(1, "cfg_regs and quad_out test failed");
    end
    $finish;
  end

endmodule
