module vaslui_slice #(
  parameter int TAPS = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [2:0]  pix_slot,
  input  logic [8:0]  pix_col,
  input  logic        pix_wide,
  input  logic [39:0] pix_data,
  input  logic        row_valid,
  input  logic [14:0] row_slots,
  input  logic [8:0]  row_count,
  input  logic        row_first,
  output logic        row_taken,
  output logic        row_done,
  output logic        quad_valid,
  output logic [39:0] quad_data,
  output logic        quad_sof,
  output logic        quad_eol,
  input  logic        quad_free,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_sel,
  input  logic [10:0] cfg_addr,
  input  logic [63:0] cfg_data,
  input  logic        hold,
  input  logic        flush,
  output logic        idle,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [9:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  localparam int WINDOW_LATENCY = 24;

  // lane 2 words hold no tap when TAPS is 16 or fewer
  localparam logic [5:0] LANES_STORED = TAPS > 16 ? 6'b111111 : 6'b011011;

  logic                rst_q;
  logic                row_valid_q;
  logic [14:0]         row_slots_q;
  logic [8:0]          row_count_q;
  logic                row_first_q;
  logic                quad_free_q;
  logic                hold_q;
  logic                flush_q;
  logic                bist_start_q;

  logic [3:0]          lb_rd_en;
  logic [6:0]          lb_rd_addr;
  logic [3:0][63:0]    lb_rd_data;
  logic [3:0]          lb_wr_en;
  logic [3:0][6:0]     lb_wr_addr;
  logic [3:0][63:0]    lb_wr_data;
  logic [63:0]         lb_wr_mask;
  logic                fill_valid;
  logic [2:0]          fill_slot;
  logic [8:0]          fill_col;
  logic [5:0]          fill_pending;

  logic                win_issue;
  logic                win_valid;
  logic [249:0]        win_pix;
  logic [1:0]          win_tag;

  logic                ten_valid;
  logic [23:0]         ten_a;
  logic signed [24:0]  ten_b;
  logic [23:0]         ten_c;
  logic [1:0]          ten_tag;

  logic [47:0]         thr_s;
  logic [23:0]         thr_k;
  logic                hash_valid;
  logic [6:0]          hash_bucket;
  logic [1:0]          hash_tag;

  logic [1:0]          coef_rd_en;
  logic [7:0]          coef_rd_addr;
  logic [5:0][63:0]    coef_rd_data;
  logic [5:0]          coef_wr_en;
  logic [5:0]          coef_wr_stored;
  logic [7:0]          coef_wr_addr;
  logic [63:0]         coef_wr_data;

  logic                mac_valid;
  logic [8*TAPS-1:0]   mac_coef;
  logic [10*TAPS-1:0]  mac_pix;
  logic [1:0]          mac_phase;
  logic [1:0]          mac_tag;

  logic                out_valid;
  logic [9:0]          out_pix;
  logic [1:0]          out_phase;
  logic [1:0]          out_tag;

  logic                bist_sel;
  logic                bist_lb_ren;
  logic                bist_lb_wen;
  logic [6:0]          bist_lb_raddr;
  logic [6:0]          bist_lb_waddr;
  logic [63:0]         bist_lb_wd;
  logic [63:0]         bist_lb_wmask;
  logic                bist_coef_ce;
  logic                bist_coef_we;
  logic [7:0]          bist_coef_addr;
  logic [63:0]         bist_coef_wd;

  // port registers
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      row_valid_q <= 1'b0;
      quad_free_q <= 1'b0;
      hold_q <= 1'b0;
      flush_q <= 1'b0;
      bist_start_q <= 1'b0;
    end
    else begin
      row_valid_q <= row_valid;
      quad_free_q <= quad_free;
      hold_q <= hold;
      flush_q <= flush;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      row_slots_q <= row_slots;
      row_count_q <= row_count;
      row_first_q <= row_first;
    end
  end

  // scan chain is stitched on the netlist
  assign scan_out = 1'b0;

  // line buffer
  lb_write u_lb_write (
    .clk          (clk),
    .rst_n        (rst_q),
    .flush        (flush_q),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_slot     (pix_slot),
    .pix_col      (pix_col),
    .pix_wide     (pix_wide),
    .pix_data     (pix_data),
    .rd_en        (lb_rd_en),
    .rd_addr      (lb_rd_addr),
    .wr_en        (lb_wr_en),
    .wr_addr      (lb_wr_addr),
    .wr_data      (lb_wr_data),
    .wr_mask      (lb_wr_mask),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_col     (fill_col),
    .fill_pending (fill_pending)
  );

  lb_ram u_lb0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .rd_en      (lb_rd_en[0]),
    .rd_addr    (lb_rd_addr),
    .rd_data    (lb_rd_data[0]),
    .wr_en      (lb_wr_en[0]),
    .wr_addr    (lb_wr_addr[0]),
    .wr_data    (lb_wr_data[0]),
    .wr_mask    (lb_wr_mask),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_lb_ren),
    .bist_wen   (bist_lb_wen),
    .bist_raddr (bist_lb_raddr),
    .bist_waddr (bist_lb_waddr),
    .bist_wd    (bist_lb_wd),
    .bist_wmask (bist_lb_wmask)
  );

  lb_ram u_lb1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .rd_en      (lb_rd_en[1]),
    .rd_addr    (lb_rd_addr),
    .rd_data    (lb_rd_data[1]),
    .wr_en      (lb_wr_en[1]),
    .wr_addr    (lb_wr_addr[1]),
    .wr_data    (lb_wr_data[1]),
    .wr_mask    (lb_wr_mask),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_lb_ren),
    .bist_wen   (bist_lb_wen),
    .bist_raddr (bist_lb_raddr),
    .bist_waddr (bist_lb_waddr),
    .bist_wd    (bist_lb_wd),
    .bist_wmask (bist_lb_wmask)
  );

  lb_ram u_lb2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .rd_en      (lb_rd_en[2]),
    .rd_addr    (lb_rd_addr),
    .rd_data    (lb_rd_data[2]),
    .wr_en      (lb_wr_en[2]),
    .wr_addr    (lb_wr_addr[2]),
    .wr_data    (lb_wr_data[2]),
    .wr_mask    (lb_wr_mask),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_lb_ren),
    .bist_wen   (bist_lb_wen),
    .bist_raddr (bist_lb_raddr),
    .bist_waddr (bist_lb_waddr),
    .bist_wd    (bist_lb_wd),
    .bist_wmask (bist_lb_wmask)
  );

  lb_ram u_lb3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .rd_en      (lb_rd_en[3]),
    .rd_addr    (lb_rd_addr),
    .rd_data    (lb_rd_data[3]),
    .wr_en      (lb_wr_en[3]),
    .wr_addr    (lb_wr_addr[3]),
    .wr_data    (lb_wr_data[3]),
    .wr_mask    (lb_wr_mask),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_lb_ren),
    .bist_wen   (bist_lb_wen),
    .bist_raddr (bist_lb_raddr),
    .bist_waddr (bist_lb_waddr),
    .bist_wd    (bist_lb_wd),
    .bist_wmask (bist_lb_wmask)
  );

  // rows and windows
  logic first_taken;

  window u_window (
    .clk          (clk),
    .rst_n        (rst_q),
    .flush        (flush_q),
    .hold         (hold_q),
    .row_valid    (row_valid_q),
    .row_slots    (row_slots_q),
    .row_count    (row_count_q),
    .row_first    (row_first_q),
    .row_taken    (row_taken),
    .first_taken  (first_taken),
    .row_done     (row_done),
    .quad_free    (quad_free_q),
    .quad_valid   (quad_valid),
    .idle         (idle),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_col     (fill_col),
    .fill_pending (fill_pending),
    .rd_en        (lb_rd_en),
    .rd_addr      (lb_rd_addr),
    .rd_data      (lb_rd_data),
    .issue        (win_issue),
    .win_valid    (win_valid),
    .win_pix      (win_pix),
    .win_tag      (win_tag)
  );

  // classification
  grad_tensor u_grad_tensor (
    .clk       (clk),
    .rst_n     (rst_q),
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
    .rst_n       (rst_q),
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

  // filters
  cfg_regs u_cfg_regs (
    .clk          (clk),
    .rst_n        (rst_q),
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

  assign coef_wr_stored = coef_wr_en & LANES_STORED;

  coef_fetch #(
    .TAPS (TAPS)
  ) u_coef_fetch (
    .clk         (clk),
    .rst_n       (rst_q),
    .win_valid   (win_valid),
    .win_pix     (win_pix),
    .hash_valid  (hash_valid),
    .hash_bucket (hash_bucket),
    .hash_tag    (hash_tag),
    .rd_en       (coef_rd_en),
    .rd_addr     (coef_rd_addr),
    .rd_data     (coef_rd_data),
    .mac_valid   (mac_valid),
    .mac_coef    (mac_coef),
    .mac_pix     (mac_pix),
    .mac_phase   (mac_phase),
    .mac_tag     (mac_tag)
  );

  coef_ram u_coef_g0_l0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (coef_rd_en[0]),
    .rd_addr   (coef_rd_addr),
    .wr_en     (coef_wr_stored[0]),
    .wr_addr   (coef_wr_addr),
    .wr_data   (coef_wr_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_coef_ce),
    .bist_we   (bist_coef_we),
    .bist_addr (bist_coef_addr),
    .bist_wd   (bist_coef_wd),
    .rd_data   (coef_rd_data[0])
  );

  coef_ram u_coef_g0_l1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (coef_rd_en[0]),
    .rd_addr   (coef_rd_addr),
    .wr_en     (coef_wr_stored[1]),
    .wr_addr   (coef_wr_addr),
    .wr_data   (coef_wr_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_coef_ce),
    .bist_we   (bist_coef_we),
    .bist_addr (bist_coef_addr),
    .bist_wd   (bist_coef_wd),
    .rd_data   (coef_rd_data[1])
  );

  coef_ram u_coef_g0_l2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (coef_rd_en[0]),
    .rd_addr   (coef_rd_addr),
    .wr_en     (coef_wr_stored[2]),
    .wr_addr   (coef_wr_addr),
    .wr_data   (coef_wr_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_coef_ce),
    .bist_we   (bist_coef_we),
    .bist_addr (bist_coef_addr),
    .bist_wd   (bist_coef_wd),
    .rd_data   (coef_rd_data[2])
  );

  coef_ram u_coef_g1_l0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (coef_rd_en[1]),
    .rd_addr   (coef_rd_addr),
    .wr_en     (coef_wr_stored[3]),
    .wr_addr   (coef_wr_addr),
    .wr_data   (coef_wr_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_coef_ce),
    .bist_we   (bist_coef_we),
    .bist_addr (bist_coef_addr),
    .bist_wd   (bist_coef_wd),
    .rd_data   (coef_rd_data[3])
  );

  coef_ram u_coef_g1_l1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (coef_rd_en[1]),
    .rd_addr   (coef_rd_addr),
    .wr_en     (coef_wr_stored[4]),
    .wr_addr   (coef_wr_addr),
    .wr_data   (coef_wr_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_coef_ce),
    .bist_we   (bist_coef_we),
    .bist_addr (bist_coef_addr),
    .bist_wd   (bist_coef_wd),
    .rd_data   (coef_rd_data[4])
  );

  coef_ram u_coef_g1_l2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (coef_rd_en[1]),
    .rd_addr   (coef_rd_addr),
    .wr_en     (coef_wr_stored[5]),
    .wr_addr   (coef_wr_addr),
    .wr_data   (coef_wr_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_coef_ce),
    .bist_we   (bist_coef_we),
    .bist_addr (bist_coef_addr),
    .bist_wd   (bist_coef_wd),
    .rd_data   (coef_rd_data[5])
  );

  mac_tree #(
    .TAPS (TAPS)
  ) u_mac_tree (
    .clk       (clk),
    .rst_n     (rst_q),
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

  quad_out u_quad_out (
    .clk        (clk),
    .rst_n      (rst_q),
    .out_valid  (out_valid),
    .out_pix    (out_pix),
    .out_phase  (out_phase),
    .out_tag    (out_tag),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_sof   (quad_sof),
    .quad_eol   (quad_eol)
  );

  // memory bist
  mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .bist_start   (bist_start_q),
    .bist_sel     (bist_sel),
    .lb_ren       (bist_lb_ren),
    .lb_wen       (bist_lb_wen),
    .lb_raddr     (bist_lb_raddr),
    .lb_waddr     (bist_lb_waddr),
    .lb_wd        (bist_lb_wd),
    .lb_wmask     (bist_lb_wmask),
    .lb_rd_data   (lb_rd_data),
    .coef_ce      (bist_coef_ce),
    .coef_we      (bist_coef_we),
    .coef_addr    (bist_coef_addr),
    .coef_wd      (bist_coef_wd),
    .coef_rd_data (coef_rd_data),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // window latency, issue read to quad
  initial begin
    a_latency_sum: assert (WINDOW_LATENCY == u_window.LATENCY + u_grad_tensor.LATENCY + u_eigen_hash.LATENCY + u_coef_fetch.LATENCY + u_mac_tree.LATENCY + u_quad_out.LATENCY);
    a_latency_bound: assert (WINDOW_LATENCY <= 36);
  end

  // cycles since reset, read only by the assertions, so that a reset between issue and quad of any length is seen.
  // the start state is random, so they also wait for a first reset
  logic [5:0] since_reset;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      since_reset <= '0;
      reset_seen <= 1'b1;
    end
    else if (since_reset != 6'd63) begin
      since_reset <= since_reset + 6'd1;
    end
  end

  a_quad_follows: assert property (@(posedge clk) disable iff (!rst_q || !reset_seen) since_reset > 6'(WINDOW_LATENCY) && $past(win_issue, WINDOW_LATENCY) |-> quad_valid);
  a_quad_preceded: assert property (@(posedge clk) disable iff (!rst_q || !reset_seen) quad_valid |-> $past(win_issue, WINDOW_LATENCY));

endmodule
