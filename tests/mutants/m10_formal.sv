// formal harness of mutant 10's router state, read by proof10.py

// the clock mux cells as logic; the clock gate and the macros sit only in
// blackboxed units
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);
endmodule

// functional mode
module m10_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_type,
  input  logic [19:0] in_data,
  input  logic        out_ready,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  input  logic [7:0]  scan_in
);

  vaslui u_vaslui (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (),
    .in_type   (in_type),
    .in_data   (in_data),
    .out_valid (),
    .out_ready (out_ready),
    .out_data  (),
    .out_sof   (),
    .out_eol   (),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (),
    .trst_n    (trst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  ()
  );

endmodule

module m10_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             router_rst_n,
  input  logic             router_flush,
  input  logic [7:0]       router_half,
  input  logic             beat_waits,
  input  logic             column2_held,
  input  logic             spine_flush,
  input  logic [7:0]       flush,
  input  logic [7:0]       row_valid,
  input  logic [7:0][8:0]  row_count,
  input  logic             route_valid,
  input  logic [1:0]       route_kind,
  input  logic [19:0]      route_data,
  input  logic [7:0]       pending_half,
  input  logic [7:0]       frame_half,
  input  logic             current_valid,
  input  logic [7:0]       current_half,
  input  logic             centre_row_valid,
  input  logic [7:0]       centre_row_half,
  input  logic [3:0]       column_row_valid,
  input  logic [3:0][7:0]  column_row_half,
  input  logic [7:0]       slice_row_valid,
  input  logic [7:0][8:0]  slice_row_count,
  input  logic [7:0]       pend_valid,
  input  logic [7:0][8:0]  pend_last,
  input  logic [7:0]       act_valid,
  input  logic [7:0][8:0]  act_last,
  input  logic [7:0][8:0]  window_col,
  input  logic [11:0]      stage_valid,
  input  logic [11:0]      stage_skid,
  input  logic [11:0]      stage_ready,
  input  logic [7:0]       lb_head,
  input  logic [7:0]       lb_tail,
  input  logic [7:0]       lb_ready
);

  // reset for the first ten cycles; the reset pipeline holds every unit in reset for four more
  logic [3:0] cycle = 4'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (cycle != 4'd10) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign checking = cycle == 4'd10;

  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end
  end

`ifdef M10_CUT_CHECK
  // the cut's input rules on the whole top, with the register bounds that carry them
  always_comb begin
    if (checking) begin
      assert (pending_half >= 8'd4 && pending_half <= 8'd240);
      assert (frame_half >= 8'd4 && frame_half <= 8'd240);
      assert (!current_valid || (current_half >= 8'd4 && current_half <= 8'd240));
      assert (!centre_row_valid || (centre_row_half >= 8'd4 && centre_row_half <= 8'd240));
      for (int c = 0; c < 4; c++) begin
        assert (!column_row_valid[c] || (column_row_half[c] >= 8'd4 && column_row_half[c] <= 8'd240));
      end
      assert (flush == {8{spine_flush}});
      for (int s = 0; s < 8; s++) begin
        assert (!row_valid[s] || (row_count[s] >= 9'd8 && row_count[s] <= 9'd480 && !row_count[s][0]));
      end
      assert (!(route_valid && route_kind == 2'd1) || (route_data[7:0] >= 8'd4 && route_data[7:0] <= 8'd240));
    end
  end
`else
`ifdef M10_CUT
  // inputs of the cut model, as the packet decoder, row sequencer and command broadcast drive them
  always_comb begin
    if (checking) begin
      assume (flush == {8{spine_flush}});
      for (int s = 0; s < 8; s++) begin
        assume (!row_valid[s] || (row_count[s] >= 9'd8 && row_count[s] <= 9'd480 && !row_count[s][0]));
      end
      assume (!(route_valid && route_kind == 2'd1) || (route_data[7:0] >= 8'd4 && route_data[7:0] <= 8'd240));
    end
  end
`endif

`ifdef M10_COVER
  always_comb begin
    if (checking && router_rst_n && !router_flush) begin
      cover (beat_waits);
      cover (column2_held);
    end
  end
`else
  // the state in which mutant 10 can change a cycle, and what induction needs besides: the
  // stripe width, row lengths and the order of the buffers' entries
  always_comb begin
    if (checking && router_rst_n && !router_flush) begin
      assert (!(beat_waits && column2_held));
    end
    if (checking) begin
      assert (router_half >= 8'd4 && router_half <= 8'd240);
      for (int s = 0; s < 8; s++) begin
        assert (!slice_row_valid[s] || (slice_row_count[s] >= 9'd8 && slice_row_count[s] <= 9'd480));
        assert (!pend_valid[s] || (pend_last[s] >= 9'd11 && pend_last[s] <= 9'd483));
        assert (!act_valid[s] || (act_last[s] >= 9'd11 && act_last[s] <= 9'd483 && window_col[s] <= act_last[s]));
        assert (!lb_tail[s] || lb_head[s]);
        assert (!(lb_ready[s] && lb_tail[s]));
      end
      for (int b = 0; b < 12; b++) begin
        assert (!stage_skid[b] || stage_valid[b]);
        assert (!(stage_ready[b] && stage_skid[b]));
      end
    end
  end
`endif
`endif

endmodule

`ifdef M10_CUT_CHECK
`define M10_INSIDE(signal, width) signal
`else
`define M10_INSIDE(signal, width) width'(0)
`endif

bind vaslui m10_check u_m10_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .router_rst_n     (u_stripe_router.rst_n),
  .router_flush     (u_stripe_router.flush),
  .router_half      (u_stripe_router.sw_half),
  .beat_waits       (u_stripe_router.col_valid[1] && !u_stripe_router.col_head[1].marker && u_stripe_router.col_head[1].stripe == 3'd3 && !u_stripe_router.col_head[1].east),
  .column2_held     ((u_stripe_router.col_valid[2] && !u_stripe_router.col_pop[2]) || !u_stripe_router.col_in_ready[2]),
  .spine_flush      (spine_flush),
  .flush            (flush),
  .row_valid        (row_valid),
  .row_count        (row_count),
  .route_valid      (route_valid),
  .route_kind       (route_kind),
  .route_data       (route_data),
  .pending_half     (`M10_INSIDE(u_pkt_decode.pending_half, 8)),
  .frame_half       (`M10_INSIDE(u_pkt_decode.frame_half, 8)),
  .current_valid    (`M10_INSIDE(u_row_seq.current_valid, 1)),
  .current_half     (`M10_INSIDE(u_row_seq.current_half, 8)),
  .centre_row_valid (`M10_INSIDE(u_cfg_bcast.centre.row_valid, 1)),
  .centre_row_half  (`M10_INSIDE(u_cfg_bcast.centre.row_half, 8)),
  .column_row_valid (`M10_INSIDE({u_cfg_bcast.column[3].row_valid, u_cfg_bcast.column[2].row_valid, u_cfg_bcast.column[1].row_valid, u_cfg_bcast.column[0].row_valid}, 4)),
  .column_row_half  (`M10_INSIDE({u_cfg_bcast.column[3].row_half, u_cfg_bcast.column[2].row_half, u_cfg_bcast.column[1].row_half, u_cfg_bcast.column[0].row_half}, 32)),
  .slice_row_valid  ({u_slice7.row_valid_q, u_slice6.row_valid_q, u_slice5.row_valid_q, u_slice4.row_valid_q, u_slice3.row_valid_q, u_slice2.row_valid_q, u_slice1.row_valid_q, u_slice0.row_valid_q}),
  .slice_row_count  ({u_slice7.row_count_q, u_slice6.row_count_q, u_slice5.row_count_q, u_slice4.row_count_q, u_slice3.row_count_q, u_slice2.row_count_q, u_slice1.row_count_q, u_slice0.row_count_q}),
  .pend_valid       ({u_slice7.u_window.pend_valid, u_slice6.u_window.pend_valid, u_slice5.u_window.pend_valid, u_slice4.u_window.pend_valid, u_slice3.u_window.pend_valid, u_slice2.u_window.pend_valid, u_slice1.u_window.pend_valid, u_slice0.u_window.pend_valid}),
  .pend_last        ({u_slice7.u_window.pend_last, u_slice6.u_window.pend_last, u_slice5.u_window.pend_last, u_slice4.u_window.pend_last, u_slice3.u_window.pend_last, u_slice2.u_window.pend_last, u_slice1.u_window.pend_last, u_slice0.u_window.pend_last}),
  .act_valid        ({u_slice7.u_window.act_valid, u_slice6.u_window.act_valid, u_slice5.u_window.act_valid, u_slice4.u_window.act_valid, u_slice3.u_window.act_valid, u_slice2.u_window.act_valid, u_slice1.u_window.act_valid, u_slice0.u_window.act_valid}),
  .act_last         ({u_slice7.u_window.act_last, u_slice6.u_window.act_last, u_slice5.u_window.act_last, u_slice4.u_window.act_last, u_slice3.u_window.act_last, u_slice2.u_window.act_last, u_slice1.u_window.act_last, u_slice0.u_window.act_last}),
  .window_col       ({u_slice7.u_window.col, u_slice6.u_window.col, u_slice5.u_window.col, u_slice4.u_window.col, u_slice3.u_window.col, u_slice2.u_window.col, u_slice1.u_window.col, u_slice0.u_window.col}),
  .stage_valid      ({u_stripe_router.g_port[7].g_wide.u_port.out_valid, u_stripe_router.g_port[6].g_narrow.u_port.out_valid, u_stripe_router.g_port[5].g_narrow.u_port.out_valid, u_stripe_router.g_port[4].g_narrow.u_port.out_valid, u_stripe_router.g_port[3].g_narrow.u_port.out_valid, u_stripe_router.g_port[2].g_narrow.u_port.out_valid, u_stripe_router.g_port[1].g_narrow.u_port.out_valid, u_stripe_router.g_port[0].g_wide.u_port.out_valid, u_stripe_router.g_column[3].u_stage.out_valid, u_stripe_router.g_column[2].u_stage.out_valid, u_stripe_router.g_column[1].u_stage.out_valid, u_stripe_router.g_column[0].u_stage.out_valid}),
  .stage_skid       ({u_stripe_router.g_port[7].g_wide.u_port.skid_valid, u_stripe_router.g_port[6].g_narrow.u_port.skid_valid, u_stripe_router.g_port[5].g_narrow.u_port.skid_valid, u_stripe_router.g_port[4].g_narrow.u_port.skid_valid, u_stripe_router.g_port[3].g_narrow.u_port.skid_valid, u_stripe_router.g_port[2].g_narrow.u_port.skid_valid, u_stripe_router.g_port[1].g_narrow.u_port.skid_valid, u_stripe_router.g_port[0].g_wide.u_port.skid_valid, u_stripe_router.g_column[3].u_stage.skid_valid, u_stripe_router.g_column[2].u_stage.skid_valid, u_stripe_router.g_column[1].u_stage.skid_valid, u_stripe_router.g_column[0].u_stage.skid_valid}),
  .stage_ready      ({u_stripe_router.g_port[7].g_wide.u_port.in_ready, u_stripe_router.g_port[6].g_narrow.u_port.in_ready, u_stripe_router.g_port[5].g_narrow.u_port.in_ready, u_stripe_router.g_port[4].g_narrow.u_port.in_ready, u_stripe_router.g_port[3].g_narrow.u_port.in_ready, u_stripe_router.g_port[2].g_narrow.u_port.in_ready, u_stripe_router.g_port[1].g_narrow.u_port.in_ready, u_stripe_router.g_port[0].g_wide.u_port.in_ready, u_stripe_router.g_column[3].u_stage.in_ready, u_stripe_router.g_column[2].u_stage.in_ready, u_stripe_router.g_column[1].u_stage.in_ready, u_stripe_router.g_column[0].u_stage.in_ready}),
  .lb_head          ({u_slice7.u_lb_write.head_valid, u_slice6.u_lb_write.head_valid, u_slice5.u_lb_write.head_valid, u_slice4.u_lb_write.head_valid, u_slice3.u_lb_write.head_valid, u_slice2.u_lb_write.head_valid, u_slice1.u_lb_write.head_valid, u_slice0.u_lb_write.head_valid}),
  .lb_tail          ({u_slice7.u_lb_write.tail_valid, u_slice6.u_lb_write.tail_valid, u_slice5.u_lb_write.tail_valid, u_slice4.u_lb_write.tail_valid, u_slice3.u_lb_write.tail_valid, u_slice2.u_lb_write.tail_valid, u_slice1.u_lb_write.tail_valid, u_slice0.u_lb_write.tail_valid}),
  .lb_ready         ({u_slice7.u_lb_write.pix_ready, u_slice6.u_lb_write.pix_ready, u_slice5.u_lb_write.pix_ready, u_slice4.u_lb_write.pix_ready, u_slice3.u_lb_write.pix_ready, u_slice2.u_lb_write.pix_ready, u_slice1.u_lb_write.pix_ready, u_slice0.u_lb_write.pix_ready})
);
