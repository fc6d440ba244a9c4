`timescale 1ns/1ps

module tb_out_pack;

  localparam int SW = 16;
  localparam int ROWS = 6;
  localparam int LATENCY = 12;

  logic             clk = 1'b0;
  logic             rst_n;
  logic [7:0]       quad_valid;
  logic [7:0][39:0] quad_data;
  logic [7:0]       quad_sof;
  logic [7:0]       quad_eol;
  logic [7:0]       quad_free;
  logic             out_valid;
  logic             out_ready;
  logic [79:0]      out_data;
  logic             out_sof;
  logic             out_eol;

  int passed = 0;
  int failed = 0;
  int seed = 1;
  int stall_pct = 30;

  int          credits [8];
  int          issued [8];
  int          credit_errors;
  logic [41:0] pipe [8][LATENCY];
  logic        pipe_valid [8][LATENCY];
  int          gap [8];
  int          beats;
  int          order_errors;
  int          flag_errors;
  int          hold_errors;
  logic        offered;
  logic [81:0] offered_beat;

  always #0.4715 clk = ~clk;

  out_pack dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .flush      (1'b0),
    .drain      (1'b0),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_sof   (quad_sof[0]),
    .quad_eol   (quad_eol[7]),
    .quad_free  (quad_free),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_sof    (out_sof),
    .out_eol    (out_eol)
  );

  function automatic logic [39:0] quad_value(input int stripe, input int index);
    return {8'hA5, 4'(stripe), 12'(index), 16'(index * 7 + stripe * 3)};
  endfunction

  // each slice issues a window only with a credit and sends its quad a fixed time later
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        credits[s] <= 16;
        issued[s] <= 0;
        gap[s] <= 0;
        for (int k = 0; k < LATENCY; k++) begin
          pipe_valid[s][k] <= 1'b0;
        end
      end
      quad_valid <= '0;
      credit_errors <= 0;
    end
    else begin
      for (int s = 0; s < 8; s++) begin
        automatic logic issue;
        issue = credits[s] > 0 && gap[s] == 0 && issued[s] < ROWS * SW && ($urandom % 100) >= 10 * s;
        for (int k = LATENCY - 1; k > 0; k--) begin
          pipe[s][k] <= pipe[s][k-1];
          pipe_valid[s][k] <= pipe_valid[s][k-1];
        end
        pipe_valid[s][0] <= issue;
        pipe[s][0] <= {issued[s] == 0, issued[s] % SW == SW - 1, quad_value(s, issued[s])};
        credits[s] <= credits[s] - (issue ? 1 : 0) + (quad_free[s] ? 2 : 0);
        if (credits[s] - (issue ? 1 : 0) + (quad_free[s] ? 2 : 0) > 16) begin
          credit_errors <= credit_errors + 1;
        end
        if (issue) begin
          issued[s] <= issued[s] + 1;
          gap[s] <= 3;
        end
        else if (gap[s] > 0) begin
          gap[s] <= gap[s] - 1;
        end
        quad_valid[s] <= pipe_valid[s][LATENCY-1];
        quad_data[s] <= pipe[s][LATENCY-1][39:0];
        quad_sof[s] <= pipe[s][LATENCY-1][41];
        quad_eol[s] <= pipe[s][LATENCY-1][40];
      end
    end
  end

  // the write-back side, with stalls
  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
      beats <= 0;
      order_errors <= 0;
      flag_errors <= 0;
      hold_errors <= 0;
      offered <= 1'b0;
    end
    else begin
      out_ready <= ($urandom % 100) >= stall_pct;
      if (offered && (!out_valid || {out_sof, out_eol, out_data} != offered_beat)) begin
        hold_errors <= hold_errors + 1;
      end
      offered <= out_valid & ~out_ready;
      offered_beat <= {out_sof, out_eol, out_data};
      if (out_valid && out_ready) begin
        automatic int stripe = beats % 8;
        automatic int pair = beats / 8;
        automatic int row = pair / (SW / 2);
        automatic int k = pair % (SW / 2);
        if (out_data != {quad_value(stripe, row * SW + 2 * k + 1), quad_value(stripe, row * SW + 2 * k)}) begin
          order_errors <= order_errors + 1;
        end
        if (out_sof != (beats == 0) || out_eol != (stripe == 7 && k == SW / 2 - 1)) begin
          flag_errors <= flag_errors + 1;
        end
        beats <= beats + 1;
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

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall_pct=%d", stall_pct)) begin
      stall_pct = 30;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait (beats == 8 * ROWS * SW / 2);
    repeat (40) @(posedge clk);
    check("all beats", beats == 8 * ROWS * SW / 2);
    check("order", order_errors == 0);
    check("sof and eol", flag_errors == 0);
    check("offered beat held", hold_errors == 0);
    check("credits", credit_errors == 0);
    for (int s = 0; s < 8; s++) begin
      check($sformatf("credits back on slice %0d", s), credits[s] == 16);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

endmodule
