module coef_fetch #(
  parameter int TAPS = 21
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 win_valid,
  input  logic         [249:0] win_pix,
  input  logic                 hash_valid,
  input  logic           [6:0] hash_bucket,
  input  logic           [1:0] hash_tag,
  output logic           [1:0] rd_en,
  output logic           [7:0] rd_addr,
  input  logic         [383:0] rd_data,
  output logic                 mac_valid,
  output logic  [8*TAPS-1:0]   mac_coef,
  output logic [10*TAPS-1:0]   mac_pix,
  output logic           [1:0] mac_phase,
  output logic           [1:0] mac_tag
);

  // hash_valid to the first mac_valid, the other phases following on the next three cycles
  localparam int LATENCY = 3;

  // win_valid to hash_valid, the sum of the grad_tensor and eigen_hash latencies
  localparam int HASH_LATENCY = 12;
  localparam int DEPTH = (HASH_LATENCY + 3) / 4 + 1;
  localparam int POINTER_BITS = DEPTH > 4 ? 3 : 2;

  // bit offset of window tap p(y, x) in win_pix
  function automatic int position(input int y, input int x);
    return 10 * ((y + 2) * 5 + (x + 2));
  endfunction

  // bit offset of filter tap t
  function automatic int tap_offset(input int t);
    case (t)
      0: return position(0, 0);
      1: return position(-1, 0);
      2: return position(0, -1);
      3: return position(0, 1);
      4: return position(1, 0);
      5: return position(-1, -1);
      6: return position(-1, 1);
      7: return position(1, -1);
      8: return position(1, 1);
      9: return position(-2, 0);
      10: return position(0, -2);
      11: return position(0, 2);
      12: return position(2, 0);
      13: return position(-2, -1);
      14: return position(-2, 1);
      15: return position(-1, -2);
      16: return position(-1, 2);
      17: return position(1, -2);
      18: return position(1, 2);
      19: return position(2, -1);
      default: return position(2, 1);
    endcase
  endfunction

  // pixel store, a place a window from win_valid until its first operation
  logic [10*TAPS-1:0]      taps;
  logic [10*TAPS-1:0]      store [DEPTH];
  logic [POINTER_BITS-1:0] write_place;
  logic [POINTER_BITS-1:0] read_place;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      taps[10 * t +: 10] = win_pix[tap_offset(t) +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= '0;
    end else if (win_valid) begin
      write_place <= write_place == POINTER_BITS'(DEPTH - 1) ? '0 : write_place + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      store[write_place] <= taps;
    end
  end

  // filter reads, phases 0 and 2 from group 0 and phases 1 and 3 from group 1
  logic       read_valid;
  logic [1:0] read_phase;
  logic [6:0] read_bucket;
  logic [1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_phase <= 2'd0;
    end else if (hash_valid) begin
      read_valid <= 1'b1;
      read_phase <= 2'd0;
    end else if (read_valid) begin
      read_valid <= read_phase != 2'd3;
      read_phase <= read_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      read_bucket <= hash_bucket;
      read_tag <= hash_tag;
    end
  end

  assign rd_en = {read_valid && read_phase[0], read_valid && !read_phase[0]};
  assign rd_addr = {read_bucket, read_phase[1]};

  // read data arrives one cycle after its read
  logic       data_valid;
  logic [1:0] data_phase;
  logic [1:0] data_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_phase <= read_phase;
      data_tag <= read_tag;
    end
  end

  logic [8*TAPS-1:0] lanes;

  assign lanes = data_phase[0] ? rd_data[192 +: 8*TAPS] : rd_data[0 +: 8*TAPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      mac_coef <= lanes;
      mac_phase <= data_phase;
      mac_tag <= data_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_place <= '0;
    end else if (data_valid && data_phase == 2'd0) begin
      read_place <= read_place == POINTER_BITS'(DEPTH - 1) ? '0 : read_place + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && data_phase == 2'd0) begin
      mac_pix <= store[read_place];
    end
  end

  // the start state is random, so the assertions wait for a first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  hash_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) hash_valid |-> !read_valid || read_phase == 2'd3);

endmodule
