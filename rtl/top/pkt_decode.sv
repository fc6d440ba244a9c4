module pkt_decode #(
  parameter int TAPS = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        freeze,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [3:0]  beat_kind,
  input  logic [19:0] beat_data,
  output logic        route_valid,
  input  logic        route_ready,
  output logic [1:0]  route_kind,
  output logic        route_first,
  output logic [19:0] route_data,
  input  logic        frame_free,
  output logic        frame_load,
  output logic [7:0]  frame_half,
  output logic [11:0] frame_height,
  output logic [47:0] frame_strength,
  output logic [23:0] frame_coherence,
  output logic        load_busy,
  input  logic        load_grant,
  output logic        filter_valid,
  output logic [10:0] filter_addr,
  output logic [63:0] filter_data,
  output logic [6:0]  errors
);

  localparam int WORDS = (TAPS + 1) / 2;
  localparam int LANES = (8 * TAPS + 63) / 64;
  localparam int VECTOR = 8 * TAPS;

  // router stream kinds
  localparam logic [1:0] ROUTE_PIXEL = 2'd0;
  localparam logic [1:0] ROUTE_START = 2'd1;
  localparam logic [1:0] ROUTE_CUT = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    GEOMETRY,
    THRESHOLDS,
    DISCARD,
    LOAD_WAIT,
    LOAD
  } state_t;

  state_t                state;
  logic [15:0]           remaining;
  logic                  load_write;
  logic                  have_index;
  logic [3:0]            word;
  logic [8:0]            index;
  logic [VECTOR-1:0]     buffer;

  logic [7:0]            pending_half;
  logic [11:0]           pending_height;
  logic [47:0]           pending_strength;
  logic [23:0]           pending_coherence;

  logic                  frame_active;
  logic [10:0]           pair_count;
  logic [11:0]           line_count;

  logic                  lane_busy;
  logic [1:0]            lane;
  logic [8:0]            lane_index;
  logic [64*LANES-1:0]   coef;
  logic [63:0]           lane_word;

  logic                  is_pixel;
  logic                  is_start;
  logic                  is_header;
  logic                  is_payload;
  logic                  active;
  logic                  in_packet;
  logic                  route_space;
  logic                  cut_packet;
  logic                  take_payload;
  logic                  take_header;
  logic                  frame_cut;
  logic                  take_start;
  logic                  take_pixel;
  logic                  send_pixel;
  logic                  last_word;
  logic [3:0]            header_kind;
  logic [15:0]           header_length;
  logic                  buffer_write;
  logic [3:0]            buffer_word;
  logic                  filter_done;
  logic [15:0]           width;
  logic                  geometry_ok;
  logic                  line_end;
  logic                  padding;
  logic                  pad_start;
  logic                  send_pad;
  logic [9:0]            last_pixel;
  logic                  frame_end;

  assign is_pixel = beat_kind[0];
  assign is_start = beat_kind[1];
  assign is_header = beat_kind[2];
  assign is_payload = beat_kind[3];
  assign active = beat_valid & ~freeze;
  assign in_packet = state != IDLE;
  assign route_space = ~route_valid | route_ready;

  // one action a cycle; a cut packet or frame leaves its beat for the next cycle
  assign cut_packet = active & in_packet & state != LOAD_WAIT & ~is_payload;
  assign take_payload = active & is_payload & state != LOAD_WAIT;
  assign take_header = active & is_header & ~in_packet;
  assign pad_start = active & is_start & ~in_packet & frame_active & pair_count != 11'd0 & ~padding;
  assign send_pad = padding & ~freeze & route_space;
  assign frame_cut = active & is_start & ~in_packet & frame_active & pair_count == 11'd0 & frame_free & route_space;
  assign take_start = active & is_start & ~in_packet & ~frame_active & frame_free & route_space;
  assign take_pixel = active & is_pixel & ~in_packet & (route_space | ~frame_active);
  assign send_pixel = take_pixel & frame_active;
  assign beat_ready = take_payload | take_header | take_start | take_pixel;
  assign frame_load = take_start;

  assign header_kind = beat_data[19:16];
  assign header_length = beat_data[15:0];
  assign last_word = remaining == 16'd1;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= IDLE;
      remaining <= '0;
      load_write <= 1'b0;
      have_index <= 1'b0;
      word <= '0;
      index <= '0;
    end
    else if (cut_packet) begin
      state <= IDLE;
      remaining <= '0;
    end
    else if (take_header) begin
      remaining <= header_length;
      have_index <= 1'b0;
      word <= '0;
      load_write <= ~frame_active;
      case (header_kind)
        4'd1: state <= header_length == 16'd2 ? GEOMETRY : header_length != 16'd0 ? DISCARD : IDLE;
        4'd2: state <= header_length == 16'd6 ? THRESHOLDS : header_length != 16'd0 ? DISCARD : IDLE;
        4'd3: state <= header_length == 16'd0 ? IDLE : frame_active ? LOAD : LOAD_WAIT;
        default: state <= header_length != 16'd0 ? DISCARD : IDLE;
      endcase
    end
    else if (state == LOAD_WAIT) begin
      if (load_grant) begin
        state <= LOAD;
      end
    end
    else if (take_payload && in_packet) begin
      remaining <= remaining - 16'd1;
      if (last_word) begin
        state <= IDLE;
      end
      if (state == LOAD && !have_index) begin
        index <= beat_data[8:0];
        have_index <= 1'b1;
      end
      else if (state == LOAD && word == 4'(WORDS - 1)) begin
        word <= '0;
        index <= index + 9'd1;
      end
      else if (state == LOAD) begin
        word <= word + 4'd1;
      end
    end
  end

  // payload words, filters and the staged geometry and threshold words share one buffer
  assign buffer_write = take_payload & (state == GEOMETRY | state == THRESHOLDS | (state == LOAD & have_index));
  assign buffer_word = state == LOAD ? word : state == THRESHOLDS ? 4'(16'd6 - remaining) : 4'd0;

  // the upper byte of the last word is not kept when TAPS is odd
  always_ff @(posedge clk) begin
    for (int b = 0; b < VECTOR; b++) begin
      if (!rst_n) begin
        buffer[b] <= 1'b0;
      end
      else if (buffer_write && buffer_word == 4'(b / 16)) begin
        buffer[b] <= beat_data[b % 16];
      end
    end
  end

  // geometry and thresholds
  assign width = buffer[15:0];
  assign geometry_ok = width >= 16'd64 & width <= 16'd3840 & width[3:0] == 4'd0 & beat_data[15:0] != 16'd0 & beat_data[15:12] == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_half <= 8'd240;
      pending_height <= 12'd2160;
      pending_strength <= {16'h8000, 16'h1000, 16'h0100};
      pending_coherence <= {8'd192, 8'd128, 8'd64};
    end
    else if (take_payload && last_word && state == GEOMETRY && geometry_ok) begin
      pending_half <= width[11:4];
      pending_height <= beat_data[11:0];
    end
    else if (take_payload && last_word && state == THRESHOLDS) begin
      pending_strength <= buffer[47:0];
      pending_coherence <= {beat_data[7:0], buffer[71:64], buffer[55:48]};
    end
  end

  // frame values and input position
  assign line_end = pair_count == {frame_half, 3'b000} - 11'd1;
  assign frame_end = line_end & line_count == frame_height - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_half <= 8'd240;
      frame_height <= 12'd2160;
      frame_strength <= {16'h8000, 16'h1000, 16'h0100};
      frame_coherence <= {8'd192, 8'd128, 8'd64};
    end
    else if (take_start) begin
      frame_half <= pending_half;
      frame_height <= pending_height;
      frame_strength <= pending_strength;
      frame_coherence <= pending_coherence;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_active <= 1'b0;
      pair_count <= '0;
      line_count <= '0;
    end
    else if (frame_cut) begin
      frame_active <= 1'b0;
    end
    else if (take_start) begin
      frame_active <= 1'b1;
      pair_count <= '0;
      line_count <= '0;
    end
    else if (send_pixel || send_pad) begin
      pair_count <= line_end ? 11'd0 : pair_count + 11'd1;
      line_count <= line_count + {11'd0, line_end};
      frame_active <= ~frame_end;
    end
  end

  // router stream register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      route_valid <= 1'b0;
      route_kind <= ROUTE_PIXEL;
      route_first <= 1'b0;
      route_data <= '0;
    end
    else if (frame_cut) begin
      route_valid <= 1'b1;
      route_kind <= ROUTE_CUT;
      route_first <= 1'b0;
      route_data <= {8'd0, line_count};
    end
    else if (take_start) begin
      route_valid <= 1'b1;
      route_kind <= ROUTE_START;
      route_first <= 1'b0;
      route_data <= {12'd0, pending_half};
    end
    else if (send_pixel) begin
      route_valid <= 1'b1;
      route_kind <= ROUTE_PIXEL;
      route_first <= pair_count == 11'd0;
      route_data <= beat_data;
    end
    else if (send_pad) begin
      route_valid <= 1'b1;
      route_kind <= ROUTE_PIXEL;
      route_first <= 1'b0;
      route_data <= {last_pixel, last_pixel};
    end
    else if (route_ready) begin
      route_valid <= 1'b0;
    end
  end

  // a frame start in mid-line first completes the line, since rows already sent may read it
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      padding <= 1'b0;
    end
    else if (pad_start) begin
      padding <= 1'b1;
    end
    else if (send_pad && line_end) begin
      padding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_pixel) begin
      last_pixel <= beat_data[19:10];
    end
  end

  // filter lane writes, lane 0 first so that the next filter's words land behind the reads
  assign filter_done = take_payload & state == LOAD & have_index & word == 4'(WORDS - 1);

  always_comb begin
    coef = '0;
    coef[VECTOR-1:0] = buffer;
    lane_word = coef[63:0];
    for (int k = 1; k < LANES; k++) begin
      if (lane == 2'(k)) begin
        lane_word = coef[64*k +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lane_busy <= 1'b0;
      lane <= '0;
      lane_index <= '0;
    end
    else if (filter_done && load_write) begin
      lane_busy <= 1'b1;
      lane <= '0;
      lane_index <= index;
    end
    else if (lane_busy) begin
      lane_busy <= lane != 2'(LANES - 1);
      lane <= lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      filter_valid <= 1'b0;
      filter_addr <= '0;
      filter_data <= '0;
    end
    else begin
      filter_valid <= lane_busy;
      filter_addr <= {lane_index, lane};
      filter_data <= lane_word;
    end
  end

  assign load_busy = state == LOAD_WAIT | (state == LOAD & load_write) | lane_busy | filter_valid;

  // sticky error flags, cleared only by reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end
    else begin
      if (take_header && header_kind != 4'd1 && header_kind != 4'd2 && header_kind != 4'd3) begin
        errors[0] <= 1'b1;
      end
      if (take_header && ((header_kind == 4'd1 && header_length != 16'd2) || (header_kind == 4'd2 && header_length != 16'd6) || (header_kind == 4'd3 && header_length == 16'd0))) begin
        errors[1] <= 1'b1;
      end
      if (take_payload && last_word && state == LOAD && have_index && word != 4'(WORDS - 1)) begin
        errors[1] <= 1'b1;
      end
      if (cut_packet || (take_payload && !in_packet)) begin
        errors[2] <= 1'b1;
      end
      if (take_payload && last_word && state == GEOMETRY && !geometry_ok) begin
        errors[3] <= 1'b1;
      end
      if (take_header && header_kind == 4'd3 && frame_active) begin
        errors[4] <= 1'b1;
      end
      if (take_pixel && !frame_active) begin
        errors[5] <= 1'b1;
      end
      if (frame_cut || pad_start) begin
        errors[6] <= 1'b1;
      end
    end
  end

endmodule
