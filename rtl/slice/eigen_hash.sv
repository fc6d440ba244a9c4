module eigen_hash (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ten_valid,
  input  logic        [23:0] ten_a,
  input  logic signed [24:0] ten_b,
  input  logic        [23:0] ten_c,
  input  logic         [1:0] ten_tag,
  input  logic        [47:0] thr_s,
  input  logic        [23:0] thr_k,
  output logic               hash_valid,
  output logic         [6:0] hash_bucket,
  output logic         [1:0] hash_tag
);

  localparam int ROOT_STAGES = 4;
  localparam int LATENCY = ROOT_STAGES + 3;

  // last root step of each stage
  localparam int STEP_END [ROOT_STAGES + 1] = '{0, 4, 7, 10, 13};

  localparam logic [47:0] RESET_S = {16'h8000, 16'h1000, 16'h0100};
  localparam logic [23:0] RESET_K = {8'd192, 8'd128, 8'd64};

  // normalization
  logic [24:0] trace;
  logic  [3:0] shift;

  always_comb begin
    trace = ten_a + ten_c;
    shift = 4'd0;
    for (int i = 13; i <= 25; i++) begin
      if (trace[i - 1]) begin
        shift = 4'(i - 12);
      end
    end
  end

  logic               scale_valid;
  logic        [11:0] scale_a;
  logic        [11:0] scale_c;
  logic signed [11:0] scale_b;
  logic         [3:0] scale_shift;
  logic         [1:0] scale_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= ten_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ten_valid) begin
      scale_a <= 12'(ten_a >> shift);
      scale_c <= 12'(ten_c >> shift);
      scale_b <= 12'(ten_b >>> shift);
      scale_shift <= shift;
      scale_tag <= ten_tag;
    end
  end

  // discriminant and octant
  logic signed [12:0] vector_x;
  logic signed [12:0] vector_y;
  logic        [24:0] square_x;
  logic        [24:0] square_y;
  logic signed [13:0] wide_x;
  logic signed [13:0] wide_y;
  logic         [2:0] octant;

  always_comb begin
    vector_x = signed'({1'b0, scale_a}) - signed'({1'b0, scale_c});
    vector_y = {scale_b, 1'b0};
    square_x = vector_x * vector_x;
    square_y = vector_y * vector_y;
    wide_x = 14'(vector_x);
    wide_y = 14'(vector_y);
    octant = 3'd0;
    if (wide_y > 0 && wide_x > 0 && wide_y >= wide_x) begin
      octant = 3'd1;
    end
    if (wide_y > 0 && wide_x <= 0 && wide_y > -wide_x) begin
      octant = 3'd2;
    end
    if (wide_y > 0 && wide_x < 0 && wide_y <= -wide_x) begin
      octant = 3'd3;
    end
    if (wide_y <= 0 && wide_x < 0 && -wide_y < -wide_x) begin
      octant = 3'd4;
    end
    if (wide_y < 0 && wide_x < 0 && -wide_y >= -wide_x) begin
      octant = 3'd5;
    end
    if (wide_y < 0 && wide_x >= 0 && -wide_y > wide_x) begin
      octant = 3'd6;
    end
    if (wide_y < 0 && wide_x > 0 && -wide_y <= wide_x) begin
      octant = 3'd7;
    end
  end

  logic        radicand_valid;
  logic [24:0] radicand;
  logic [11:0] radicand_sum;
  logic  [3:0] radicand_shift;
  logic  [2:0] radicand_octant;
  logic  [1:0] radicand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radicand_valid <= 1'b0;
    end else begin
      radicand_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      radicand <= square_x + square_y;
      radicand_sum <= scale_a + scale_c;
      radicand_shift <= scale_shift;
      radicand_octant <= octant;
      radicand_tag <= scale_tag;
    end
  end

  // restoring square root, three or four bits a stage
  for (genvar stage = 0; stage < ROOT_STAGES; stage++) begin : root_stage
    localparam int FIRST = STEP_END[stage] + 1;
    localparam int LAST = STEP_END[stage + 1];

    logic        valid_in;
    logic [25:0] d_in;
    logic [14:0] rem_in;
    logic [12:0] root_in;
    logic [11:0] sum_in;
    logic  [3:0] shift_in;
    logic  [2:0] octant_in;
    logic  [1:0] tag_in;

    if (stage == 0) begin : from_square
      assign valid_in = radicand_valid;
      assign d_in = 26'(radicand);
      assign rem_in = 15'd0;
      assign root_in = 13'd0;
      assign sum_in = radicand_sum;
      assign shift_in = radicand_shift;
      assign octant_in = radicand_octant;
      assign tag_in = radicand_tag;
    end else begin : from_root
      assign valid_in = root_stage[stage - 1].valid_q;
      assign d_in = 26'(root_stage[stage - 1].carry.d_q);
      assign rem_in = 15'(root_stage[stage - 1].carry.rem_q);
      assign root_in = 13'(root_stage[stage - 1].root_q);
      assign sum_in = root_stage[stage - 1].sum_q;
      assign shift_in = root_stage[stage - 1].shift_q;
      assign octant_in = root_stage[stage - 1].octant_q;
      assign tag_in = root_stage[stage - 1].tag_q;
    end

    logic [14:0] rem;
    logic [12:0] root;
    logic [14:0] partial;
    logic [14:0] trial;

    always_comb begin
      rem = rem_in;
      root = root_in;
      for (int j = FIRST; j <= LAST; j++) begin
        partial = {rem[12:0], d_in[2 * (13 - j) +: 2]};
        trial = {root, 2'b01};
        if (partial >= trial) begin
          rem = partial - trial;
          root = {root[11:0], 1'b1};
        end else begin
          rem = partial;
          root = {root[11:0], 1'b0};
        end
        rem = rem & 15'((1 << (j + 1)) - 1);
      end
    end

    logic            valid_q;
    logic [LAST-1:0] root_q;
    logic     [11:0] sum_q;
    logic      [3:0] shift_q;
    logic      [2:0] octant_q;
    logic      [1:0] tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_in) begin
        root_q <= root[LAST-1:0];
        sum_q <= sum_in;
        shift_q <= shift_in;
        octant_q <= octant_in;
        tag_q <= tag_in;
      end
    end

    // remainder and the radicand bits still to come
    if (stage < ROOT_STAGES - 1) begin : carry
      logic [2*(13-LAST)-1:0] d_q;
      logic [LAST:0]          rem_q;

      always_ff @(posedge clk) begin
        if (valid_in) begin
          d_q <= d_in[2*(13-LAST)-1:0];
          rem_q <= rem[LAST:0];
        end
      end
    end
  end

  // bucket
  logic        class_valid;
  logic [12:0] class_root;
  logic [11:0] class_sum;
  logic  [3:0] class_shift;
  logic  [2:0] class_octant;
  logic  [1:0] class_tag;

  assign class_valid = root_stage[ROOT_STAGES - 1].valid_q;
  assign class_root = root_stage[ROOT_STAGES - 1].root_q;
  assign class_sum = root_stage[ROOT_STAGES - 1].sum_q;
  assign class_shift = root_stage[ROOT_STAGES - 1].shift_q;
  assign class_octant = root_stage[ROOT_STAGES - 1].octant_q;
  assign class_tag = root_stage[ROOT_STAGES - 1].tag_q;

  // a sof window loads the next thresholds and uses them itself, while the
  // windows ahead of it keep the old ones
  logic [47:0] active_s;
  logic [23:0] active_k;
  logic        load_thresholds;
  logic [47:0] use_s;
  logic [23:0] use_k;

  assign load_thresholds = class_valid && class_tag[0];
  assign use_s = load_thresholds ? thr_s : active_s;
  assign use_k = load_thresholds ? thr_k : active_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_s <= RESET_S;
      active_k <= RESET_K;
    end else if (load_thresholds) begin
      active_s <= thr_s;
      active_k <= thr_k;
    end
  end

  logic [13:0] energy_root;
  logic [18:0] level;
  logic [20:0] coherence_root;
  logic  [1:0] strength;
  logic  [1:0] coherence;

  always_comb begin
    energy_root = 14'(class_sum) + 14'(class_root);
    level = 19'((27'(energy_root) << class_shift) >> 8);
    coherence_root = {class_root, 8'd0};
    strength = 2'd0;
    coherence = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (level >= 19'(use_s[16 * i +: 16])) begin
        strength = strength + 2'd1;
      end
      if (coherence_root > use_k[8 * i +: 8] * class_sum) begin
        coherence = coherence + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= class_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      hash_bucket <= {class_octant, strength, coherence};
      hash_tag <= class_tag;
    end
  end

endmodule
