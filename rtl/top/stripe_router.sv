module stripe_router (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            route_valid,
  output logic            route_ready,
  input  logic [1:0]      route_kind,
  input  logic            route_first,
  input  logic [19:0]     route_data,
  input  logic [5:0]      slot_free,
  output logic            line_start,
  output logic [2:0]      line_slot,
  output logic            line_parity,
  output logic            line_frame_first,
  output logic            line7_begun,
  output logic            cut_valid,
  output logic [11:0]     cut_lines,
  output logic [7:0]      pix_valid,
  input  logic [7:0]      pix_ready,
  output logic [7:0][2:0] pix_slot,
  output logic [7:0][8:0] pix_col,
  output logic [7:0]      pix_wide,
  output logic [7:0][39:0] pix_data
);

  localparam logic [1:0] ROUTE_PIXEL = 2'd0;
  localparam logic [1:0] ROUTE_START = 2'd1;
  localparam logic [1:0] ROUTE_CUT = 2'd2;

  typedef struct packed {
    logic        marker;
    logic [2:0]  stripe;
    logic        west;
    logic        east;
    logic        wide;
    logic [7:0]  col_half;
    logic [7:0]  west_half;
    logic [2:0]  slot;
    logic [19:0] pixels;
  } beat_t;

  logic [7:0]      sw_half;
  logic            parity;
  logic            frame_first;
  logic [2:0]      stripe;
  logic [7:0]      pair;
  logic [2:0]      slot_cur;
  logic [2:0]      slot_next;

  logic            is_pixel;
  logic            is_start;
  logic            is_cut;
  logic [2:0]      stripe_beat;
  logic [7:0]      pair_beat;
  logic [5:0]      slot_onehot;
  logic            stripe_end;
  logic            first_pair;
  logic            last_pair;
  logic            hold_line;
  logic            head_valid;
  logic            push;
  beat_t           head_beat;

  logic [3:0]      col_in_valid;
  logic [3:0]      col_in_ready;
  beat_t [3:0]     col_in;
  logic [3:0]      col_valid;
  logic [3:0]      col_pop;
  beat_t [3:0]     col_head;
  logic [7:0]      port_in_valid;
  logic [7:0]      port_in_ready;
  logic [7:0][2:0] port_slot;
  logic [7:0][7:0] port_col;
  logic [1:0]      edge_wide;
  logic [7:0][39:0] port_data;

  // head: stripe and local column of each pair
  assign is_pixel = route_kind == ROUTE_PIXEL;
  assign is_start = route_kind == ROUTE_START;
  assign is_cut = route_kind == ROUTE_CUT;
  assign stripe_beat = route_first ? 3'd0 : stripe;
  assign pair_beat = route_first ? 8'd0 : pair;
  assign stripe_end = pair_beat == sw_half - 8'd1;
  assign first_pair = stripe_beat == 3'd0 & pair_beat == 8'd0;
  assign last_pair = stripe_beat == 3'd7 & stripe_end;

  // the first pair of a line waits for its slot
  assign slot_onehot = 6'(1 << slot_next);
  assign hold_line = is_pixel & route_first & (slot_onehot & ~slot_free) != 6'd0;
  assign head_valid = route_valid & (is_pixel | is_cut) & ~hold_line;
  assign push = head_valid & col_in_ready[0];
  assign route_ready = (route_valid & is_start) | push;

  always_comb begin
    head_beat.marker = is_cut;
    head_beat.stripe = stripe_beat;
    head_beat.west = pair_beat == 8'd0 & stripe_beat != 3'd0;
    head_beat.east = stripe_end & stripe_beat != 3'd7;
    head_beat.wide = first_pair | last_pair;
    head_beat.col_half = first_pair ? 8'd0 : last_pair ? sw_half : pair_beat + 8'd1;
    head_beat.west_half = sw_half + 8'd1;
    head_beat.slot = route_first ? slot_next : slot_cur;
    head_beat.pixels = route_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sw_half <= 8'd240;
      parity <= 1'b0;
      frame_first <= 1'b0;
      stripe <= '0;
      pair <= '0;
      slot_cur <= '0;
      slot_next <= '0;
    end
    else if (route_valid && is_start) begin
      sw_half <= route_data[7:0];
      parity <= ~parity;
      frame_first <= 1'b1;
      stripe <= '0;
      pair <= '0;
    end
    else if (push && is_pixel) begin
      stripe <= stripe_beat + {2'd0, stripe_end};
      pair <= stripe_end ? 8'd0 : pair_beat + 8'd1;
      if (route_first) begin
        slot_cur <= slot_next;
        slot_next <= slot_next == 3'd5 ? 3'd0 : slot_next + 3'd1;
        frame_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      line_start <= 1'b0;
      line_slot <= '0;
      line_parity <= 1'b0;
      line_frame_first <= 1'b0;
    end
    else begin
      line_start <= push & is_pixel & route_first;
      line_slot <= slot_next;
      line_parity <= parity;
      line_frame_first <= frame_first;
    end
  end

  // one pipeline stage a slice column, eastwards
  assign col_in_valid[0] = head_valid;
  assign col_in[0] = head_beat;

  for (genvar c = 0; c < 4; c++) begin : g_column
    localparam int WEST_SLICE = 2 * c;
    localparam int EAST_SLICE = 2 * c + 1;

    beat_t head;
    logic  need_west;
    logic  need_east;
    logic  need_next;
    logic  next_ready;

    assign head = col_head[c];
    assign need_west = ~head.marker & (head.stripe == 3'(WEST_SLICE) | (head.east & head.stripe == 3'(WEST_SLICE - 1)) | (head.west & head.stripe == 3'(WEST_SLICE + 1)));
    assign need_east = ~head.marker & (head.stripe == 3'(EAST_SLICE) | (head.east & head.stripe == 3'(EAST_SLICE - 1)) | (head.west & head.stripe == 3'(EAST_SLICE + 1)));

    if (c < 3) begin : g_pass
      assign need_next = head.marker | head.stripe > 3'(EAST_SLICE) | (head.east & head.stripe == 3'(EAST_SLICE));
      assign next_ready = col_in_ready[c+1];
      assign col_in_valid[c+1] = col_pop[c] & need_next;
      assign col_in[c+1] = head;
    end
    else begin : g_last
      // a cut leaves for the sequencer only once the beats ahead of it are in slices 6 and 7
      assign need_next = head.marker;
      assign next_ready = ~pix_valid[6] & ~pix_valid[7];
    end

    assign col_pop[c] = col_valid[c] & (~need_west | port_in_ready[WEST_SLICE]) & (~need_east | port_in_ready[EAST_SLICE]) & (~need_next | next_ready);
    assign port_in_valid[WEST_SLICE] = col_pop[c] & need_west;
    assign port_in_valid[EAST_SLICE] = col_pop[c] & need_east;

    for (genvar k = 0; k < 2; k++) begin : g_side
      localparam int S = 2 * c + k;

      logic own;

      assign own = head.stripe == 3'(S);
      assign port_slot[S] = head.slot;
      assign port_col[S] = own ? head.col_half : head.stripe == 3'(S - 1) ? 8'd0 : head.west_half;

      if (S == 0) begin : g_edge0
        // columns 0, 0, 0, 1 on the wide beat
        assign edge_wide[0] = own & head.wide;
        assign port_data[S] = {head.pixels[19:10], head.pixels[9:0], head.wide ? head.pixels[9:0] : head.pixels[19:10], head.pixels[9:0]};
      end
      else if (S == 7) begin : g_edge7
        // columns width - 2, width - 1, width - 1, width - 1 on the wide beat
        assign edge_wide[1] = own & head.wide;
        assign port_data[S] = {head.pixels[19:10], head.pixels[19:10], head.pixels[19:0]};
      end
      else begin : g_inner
        assign port_data[S] = {20'd0, head.pixels};
      end
    end

    skid_buffer #(
      .WIDTH ($bits(beat_t))
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (flush),
      .block     (1'b0),
      .in_valid  (col_in_valid[c]),
      .in_ready  (col_in_ready[c]),
      .in_data   (col_in[c]),
      .out_valid (col_valid[c]),
      .out_ready (col_pop[c]),
      .out_data  (col_head[c])
    );
  end

  // slice port registers
  for (genvar s = 0; s < 8; s++) begin : g_port
    if (s == 0 || s == 7) begin : g_wide
      skid_buffer #(
        .WIDTH (52)
      ) u_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (flush),
        .block     (1'b0),
        .in_valid  (port_in_valid[s]),
        .in_ready  (port_in_ready[s]),
        .in_data   ({port_slot[s], port_col[s], edge_wide[s/7], port_data[s]}),
        .out_valid (pix_valid[s]),
        .out_ready (pix_ready[s]),
        .out_data  ({pix_slot[s], pix_col[s][8:1], pix_wide[s], pix_data[s]})
      );
    end
    else begin : g_narrow
      skid_buffer #(
        .WIDTH (31)
      ) u_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (flush),
        .block     (1'b0),
        .in_valid  (port_in_valid[s]),
        .in_ready  (port_in_ready[s]),
        .in_data   ({port_slot[s], port_col[s], port_data[s][19:0]}),
        .out_valid (pix_valid[s]),
        .out_ready (pix_ready[s]),
        .out_data  ({pix_slot[s], pix_col[s][8:1], pix_data[s][19:0]})
      );

      // only the edge stripes get four-column beats
      assign pix_wide[s] = 1'b0;
      assign pix_data[s][39:20] = '0;
    end
  end

  // beats always start on an even column
  for (genvar s = 0; s < 8; s++) begin : g_even
    assign pix_col[s][0] = 1'b0;
  end

  // events for the row sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      line7_begun <= 1'b0;
      cut_valid <= 1'b0;
      cut_lines <= '0;
    end
    else begin
      line7_begun <= pix_valid[7] & pix_ready[7] & pix_col[7][8:1] == 8'd0;
      cut_valid <= col_pop[3] & col_head[3].marker;
      cut_lines <= col_head[3].pixels[11:0];
    end
  end

endmodule
