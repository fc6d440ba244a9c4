`timescale 1ns/1ps

module scan_shift_slice_tb;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       scan_in;
  logic       scan_out;
  logic       finished;
  int         faults;
  logic [9:0] bist_fail;
  logic [39:0] quad_data;

  vaslui_slice dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .pix_valid  (1'b0),
    .pix_ready  (),
    .pix_slot   (3'd0),
    .pix_col    (9'd0),
    .pix_wide   (1'b0),
    .pix_data   (40'd0),
    .row_valid  (1'b0),
    .row_slots  (15'd0),
    .row_count  (9'd0),
    .row_first  (1'b0),
    .row_taken  (),
    .row_done   (),
    .quad_valid (),
    .quad_data  (quad_data),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_sel    (2'd0),
    .cfg_addr   (11'd0),
    .cfg_data   (64'd0),
    .hold       (1'b0),
    .flush      (1'b0),
    .idle       (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (bist_fail),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_chain_check #(.INDEX(0)) u_chain (
    .shift_clk (clk),
    .enable    (enable),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .finished  (finished),
    .faults    (faults)
  );

  // shift at the test clock's 100 MHz
  initial begin
    #20 enable = 1'b1;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  initial begin
    wait (finished);
    if (faults != 0) begin
      $error("scan shift of the slice failed");
    end
    else begin
      $display("PASS scan shift of the slice chain");
    end
    $finish;
  end

endmodule
