`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 8;

  logic              tck = 1'b0;
  logic              enable = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] finished;
  int                faults [CHAINS];
  logic [79:0]       out_data;

  // shift mode, clk still and the port in reset
  vaslui dut (
    .clk       (1'b0),
    .rst_n     (1'b0),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_type   (2'd0),
    .in_data   (20'd0),
    .out_valid (),
    .out_ready (1'b0),
    .out_data  (out_data),
    .out_sof   (),
    .out_eol   (),
    .tck       (tck),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .trst_n    (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  for (genvar n = 0; n < CHAINS; n++) begin : g_chain
    scan_chain_check #(.INDEX(n)) u_chain (
      .shift_clk (tck),
      .enable    (enable),
      .scan_in   (scan_in[n]),
      .scan_out  (scan_out[n]),
      .finished  (finished[n]),
      .faults    (faults[n])
    );
  end

  initial begin
    #20 enable = 1'b1;
    forever begin
      #5 tck = 1'b1;
      #5 tck = 1'b0;
    end
  end

  initial begin
    automatic int failed = 0;
    wait (&finished);
    for (int n = 0; n < CHAINS; n++) begin
      failed += faults[n] != 0;
    end
    if (failed != 0) begin
      $error("scan shift of the top failed on %0d of %0d chains", failed, CHAINS);
    end
    else begin
      $display("PASS scan shift of %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
