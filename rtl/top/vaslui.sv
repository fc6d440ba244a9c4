module vaslui #(
  parameter int TAPS = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_type,
  input  logic [19:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [79:0] out_data,
  output logic        out_sof,
  output logic        out_eol,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset copies
  localparam int RESET_IN = 0;
  localparam int RESET_DECODE = 1;
  localparam int RESET_ROUTER = 2;
  localparam int RESET_SEQ = 3;
  localparam int RESET_BCAST = 4;
  localparam int RESET_PACK = 5;
  localparam int RESET_SLICE = 6;

  logic             core_clk;
  logic [13:0]      unit_rst_n;

  logic             beat_valid;
  logic             beat_ready;
  logic [3:0]       beat_kind;
  logic [19:0]      beat_data;

  logic             route_valid;
  logic             route_ready;
  logic [1:0]       route_kind;
  logic             route_first;
  logic [19:0]      route_data;

  logic             frame_free;
  logic             frame_load;
  logic [7:0]       frame_half;
  logic [11:0]      frame_height;
  logic [47:0]      frame_strength;
  logic [23:0]      frame_coherence;
  logic             load_busy;
  logic             load_grant;
  logic             filter_valid;
  logic [10:0]      filter_addr;
  logic [63:0]      filter_data;
  logic [6:0]       errors;

  logic [5:0]       slot_free;
  logic             line_start;
  logic [2:0]       line_slot;
  logic             line_parity;
  logic             line_frame_first;
  logic             line7_begun;
  logic             cut_valid;
  logic [11:0]      cut_lines;

  logic             command_cfg_valid;
  logic [1:0]       command_cfg_sel;
  logic [47:0]      command_cfg_data;
  logic             command_row_valid;
  logic [14:0]      command_row_slots;
  logic [7:0]       command_row_half;
  logic             command_row_first;

  logic             spine_flush;
  logic             bist_busy;
  logic             bist_request;
  logic             bist_done_clk;
  logic [79:0]      bist_fail_clk;

  logic [7:0]       pix_valid;
  logic [7:0]       pix_ready;
  logic [7:0][2:0]  pix_slot;
  logic [7:0][8:0]  pix_col;
  logic [7:0]       pix_wide;
  logic [7:0][39:0] pix_data;
  logic [7:0]       row_valid;
  logic [7:0][14:0] row_slots;
  logic [7:0][8:0]  row_count;
  logic [7:0]       row_first;
  logic [7:0]       row_taken;
  logic [7:0]       row_done;
  logic [7:0]       quad_valid;
  logic [7:0][39:0] quad_data;
  logic             quad_sof;
  logic             quad_eol;
  logic [7:0]       quad_free;
  logic [7:0]       cfg_valid;
  logic [7:0][1:0]  cfg_sel;
  logic [7:0][10:0] cfg_addr;
  logic [7:0][63:0] cfg_data;
  logic [7:0]       hold;
  logic [7:0]       flush;
  logic [7:0]       idle;
  logic [7:0]       bist_start;
  logic [7:0]       bist_done;
  logic [79:0]      bist_fail;

  clk_rst #(
    .UNITS (14),
    .SPINE (RESET_SLICE)
  ) u_clk_rst (
    .clk        (clk),
    .tck        (tck),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .core_clk   (core_clk),
    .unit_rst_n (unit_rst_n)
  );

  in_stage u_in_stage (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_IN]),
    .flush      (spine_flush),
    .block      (bist_busy),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_type    (in_type),
    .in_data    (in_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_kind  (beat_kind),
    .beat_data  (beat_data)
  );

  pkt_decode #(
    .TAPS (TAPS)
  ) u_pkt_decode (
    .clk             (core_clk),
    .rst_n           (unit_rst_n[RESET_DECODE]),
    .flush           (spine_flush),
    .freeze          (bist_busy),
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

  stripe_router u_stripe_router (
    .clk              (core_clk),
    .rst_n            (unit_rst_n[RESET_ROUTER]),
    .flush            (spine_flush),
    .route_valid      (route_valid),
    .route_ready      (route_ready),
    .route_kind       (route_kind),
    .route_first      (route_first),
    .route_data       (route_data),
    .slot_free        (slot_free),
    .line_start       (line_start),
    .line_slot        (line_slot),
    .line_parity      (line_parity),
    .line_frame_first (line_frame_first),
    .line7_begun      (line7_begun),
    .cut_valid        (cut_valid),
    .cut_lines        (cut_lines),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_slot         (pix_slot),
    .pix_col          (pix_col),
    .pix_wide         (pix_wide),
    .pix_data         (pix_data)
  );

  row_seq u_row_seq (
    .clk               (core_clk),
    .rst_n             (unit_rst_n[RESET_SEQ]),
    .frame_load        (frame_load),
    .frame_free        (frame_free),
    .frame_half        (frame_half),
    .frame_height      (frame_height),
    .frame_strength    (frame_strength),
    .frame_coherence   (frame_coherence),
    .load_busy         (load_busy),
    .load_grant        (load_grant),
    .line_start        (line_start),
    .line_slot         (line_slot),
    .line_parity       (line_parity),
    .line_frame_first  (line_frame_first),
    .line7_begun       (line7_begun),
    .cut_valid         (cut_valid),
    .cut_lines         (cut_lines),
    .slot_free         (slot_free),
    .command_cfg_valid (command_cfg_valid),
    .command_cfg_sel   (command_cfg_sel),
    .command_cfg_data  (command_cfg_data),
    .command_row_valid (command_row_valid),
    .command_row_slots (command_row_slots),
    .command_row_half  (command_row_half),
    .command_row_first (command_row_first),
    .row_taken         (row_taken),
    .row_done          (row_done),
    .idle              (idle),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .hold              (hold),
    .flush             (flush),
    .bist_start        (bist_start),
    .spine_flush       (spine_flush),
    .bist_busy         (bist_busy),
    .out_busy          (out_valid),
    .bist_request      (bist_request),
    .bist_done_clk     (bist_done_clk),
    .bist_fail_clk     (bist_fail_clk)
  );

  cfg_bcast u_cfg_bcast (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_BCAST]),
    .filter_valid  (filter_valid),
    .filter_addr   (filter_addr),
    .filter_data   (filter_data),
    .seq_cfg_valid (command_cfg_valid),
    .seq_cfg_sel   (command_cfg_sel),
    .seq_cfg_data  (command_cfg_data),
    .seq_row_valid (command_row_valid),
    .seq_row_slots (command_row_slots),
    .seq_row_half  (command_row_half),
    .seq_row_first (command_row_first),
    .cfg_valid     (cfg_valid),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .row_valid     (row_valid),
    .row_slots     (row_slots),
    .row_count     (row_count),
    .row_first     (row_first)
  );

  out_pack u_out_pack (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_PACK]),
    .scan_en    (scan_en),
    .flush      (spine_flush),
    .drain      (bist_busy),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_sof   (quad_sof),
    .quad_eol   (quad_eol),
    .quad_free  (quad_free),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_sof    (out_sof),
    .out_eol    (out_eol)
  );

  tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .bist_request  (bist_request),
    .bist_done_clk (bist_done_clk),
    .bist_fail_clk (bist_fail_clk),
    .errors_clk    (errors)
  );

  // slices; out_pack reads only stripe 0's frame starts and stripe 7's line ends
  vaslui_slice u_slice0 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+0]),
    .pix_valid  (pix_valid[0]),
    .pix_ready  (pix_ready[0]),
    .pix_slot   (pix_slot[0]),
    .pix_col    (pix_col[0]),
    .pix_wide   (pix_wide[0]),
    .pix_data   (pix_data[0]),
    .row_valid  (row_valid[0]),
    .row_slots  (row_slots[0]),
    .row_count  (row_count[0]),
    .row_first  (row_first[0]),
    .row_taken  (row_taken[0]),
    .row_done   (row_done[0]),
    .quad_valid (quad_valid[0]),
    .quad_data  (quad_data[0]),
    .quad_sof   (quad_sof),
    .quad_eol   (),
    .quad_free  (quad_free[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_sel    (cfg_sel[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .hold       (hold[0]),
    .flush      (flush[0]),
    .idle       (idle[0]),
    .bist_start (bist_start[0]),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[9:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0])
  );

  vaslui_slice u_slice1 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+1]),
    .pix_valid  (pix_valid[1]),
    .pix_ready  (pix_ready[1]),
    .pix_slot   (pix_slot[1]),
    .pix_col    (pix_col[1]),
    .pix_wide   (pix_wide[1]),
    .pix_data   (pix_data[1]),
    .row_valid  (row_valid[1]),
    .row_slots  (row_slots[1]),
    .row_count  (row_count[1]),
    .row_first  (row_first[1]),
    .row_taken  (row_taken[1]),
    .row_done   (row_done[1]),
    .quad_valid (quad_valid[1]),
    .quad_data  (quad_data[1]),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (quad_free[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_sel    (cfg_sel[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .hold       (hold[1]),
    .flush      (flush[1]),
    .idle       (idle[1]),
    .bist_start (bist_start[1]),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[19:10]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1])
  );

  vaslui_slice u_slice2 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+2]),
    .pix_valid  (pix_valid[2]),
    .pix_ready  (pix_ready[2]),
    .pix_slot   (pix_slot[2]),
    .pix_col    (pix_col[2]),
    .pix_wide   (pix_wide[2]),
    .pix_data   (pix_data[2]),
    .row_valid  (row_valid[2]),
    .row_slots  (row_slots[2]),
    .row_count  (row_count[2]),
    .row_first  (row_first[2]),
    .row_taken  (row_taken[2]),
    .row_done   (row_done[2]),
    .quad_valid (quad_valid[2]),
    .quad_data  (quad_data[2]),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (quad_free[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_sel    (cfg_sel[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .hold       (hold[2]),
    .flush      (flush[2]),
    .idle       (idle[2]),
    .bist_start (bist_start[2]),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[29:20]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2])
  );

  vaslui_slice u_slice3 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+3]),
    .pix_valid  (pix_valid[3]),
    .pix_ready  (pix_ready[3]),
    .pix_slot   (pix_slot[3]),
    .pix_col    (pix_col[3]),
    .pix_wide   (pix_wide[3]),
    .pix_data   (pix_data[3]),
    .row_valid  (row_valid[3]),
    .row_slots  (row_slots[3]),
    .row_count  (row_count[3]),
    .row_first  (row_first[3]),
    .row_taken  (row_taken[3]),
    .row_done   (row_done[3]),
    .quad_valid (quad_valid[3]),
    .quad_data  (quad_data[3]),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (quad_free[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_sel    (cfg_sel[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .hold       (hold[3]),
    .flush      (flush[3]),
    .idle       (idle[3]),
    .bist_start (bist_start[3]),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[39:30]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3])
  );

  vaslui_slice u_slice4 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+4]),
    .pix_valid  (pix_valid[4]),
    .pix_ready  (pix_ready[4]),
    .pix_slot   (pix_slot[4]),
    .pix_col    (pix_col[4]),
    .pix_wide   (pix_wide[4]),
    .pix_data   (pix_data[4]),
    .row_valid  (row_valid[4]),
    .row_slots  (row_slots[4]),
    .row_count  (row_count[4]),
    .row_first  (row_first[4]),
    .row_taken  (row_taken[4]),
    .row_done   (row_done[4]),
    .quad_valid (quad_valid[4]),
    .quad_data  (quad_data[4]),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (quad_free[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_sel    (cfg_sel[4]),
    .cfg_addr   (cfg_addr[4]),
    .cfg_data   (cfg_data[4]),
    .hold       (hold[4]),
    .flush      (flush[4]),
    .idle       (idle[4]),
    .bist_start (bist_start[4]),
    .bist_done  (bist_done[4]),
    .bist_fail  (bist_fail[49:40]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4]),
    .scan_out   (scan_out[4])
  );

  vaslui_slice u_slice5 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+5]),
    .pix_valid  (pix_valid[5]),
    .pix_ready  (pix_ready[5]),
    .pix_slot   (pix_slot[5]),
    .pix_col    (pix_col[5]),
    .pix_wide   (pix_wide[5]),
    .pix_data   (pix_data[5]),
    .row_valid  (row_valid[5]),
    .row_slots  (row_slots[5]),
    .row_count  (row_count[5]),
    .row_first  (row_first[5]),
    .row_taken  (row_taken[5]),
    .row_done   (row_done[5]),
    .quad_valid (quad_valid[5]),
    .quad_data  (quad_data[5]),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (quad_free[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_sel    (cfg_sel[5]),
    .cfg_addr   (cfg_addr[5]),
    .cfg_data   (cfg_data[5]),
    .hold       (hold[5]),
    .flush      (flush[5]),
    .idle       (idle[5]),
    .bist_start (bist_start[5]),
    .bist_done  (bist_done[5]),
    .bist_fail  (bist_fail[59:50]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5]),
    .scan_out   (scan_out[5])
  );

  vaslui_slice u_slice6 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+6]),
    .pix_valid  (pix_valid[6]),
    .pix_ready  (pix_ready[6]),
    .pix_slot   (pix_slot[6]),
    .pix_col    (pix_col[6]),
    .pix_wide   (pix_wide[6]),
    .pix_data   (pix_data[6]),
    .row_valid  (row_valid[6]),
    .row_slots  (row_slots[6]),
    .row_count  (row_count[6]),
    .row_first  (row_first[6]),
    .row_taken  (row_taken[6]),
    .row_done   (row_done[6]),
    .quad_valid (quad_valid[6]),
    .quad_data  (quad_data[6]),
    .quad_sof   (),
    .quad_eol   (),
    .quad_free  (quad_free[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_sel    (cfg_sel[6]),
    .cfg_addr   (cfg_addr[6]),
    .cfg_data   (cfg_data[6]),
    .hold       (hold[6]),
    .flush      (flush[6]),
    .idle       (idle[6]),
    .bist_start (bist_start[6]),
    .bist_done  (bist_done[6]),
    .bist_fail  (bist_fail[69:60]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6]),
    .scan_out   (scan_out[6])
  );

  vaslui_slice u_slice7 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_SLICE+7]),
    .pix_valid  (pix_valid[7]),
    .pix_ready  (pix_ready[7]),
    .pix_slot   (pix_slot[7]),
    .pix_col    (pix_col[7]),
    .pix_wide   (pix_wide[7]),
    .pix_data   (pix_data[7]),
    .row_valid  (row_valid[7]),
    .row_slots  (row_slots[7]),
    .row_count  (row_count[7]),
    .row_first  (row_first[7]),
    .row_taken  (row_taken[7]),
    .row_done   (row_done[7]),
    .quad_valid (quad_valid[7]),
    .quad_data  (quad_data[7]),
    .quad_sof   (),
    .quad_eol   (quad_eol),
    .quad_free  (quad_free[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_sel    (cfg_sel[7]),
    .cfg_addr   (cfg_addr[7]),
    .cfg_data   (cfg_data[7]),
    .hold       (hold[7]),
    .flush      (flush[7]),
    .idle       (idle[7]),
    .bist_start (bist_start[7]),
    .bist_done  (bist_done[7]),
    .bist_fail  (bist_fail[79:70]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7]),
    .scan_out   (scan_out[7])
  );

  // the slices are hardened with their own default TAPS, which the packet decoder must match
  initial begin
    a_taps: assert (TAPS == u_slice0.TAPS);
  end

endmodule
