module lb_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             pix_valid,
  output logic             pix_ready,
  input  logic [2:0]       pix_slot,
  input  logic [8:0]       pix_col,
  input  logic             pix_wide,
  input  logic [39:0]      pix_data,
  input  logic [3:0]       rd_en,
  input  logic [6:0]       rd_addr,
  output logic [3:0]       wr_en,
  output logic [3:0][6:0]  wr_addr,
  output logic [3:0][63:0] wr_data,
  output logic [63:0]      wr_mask,
  output logic             fill_valid,
  output logic [2:0]       fill_slot,
  output logic [8:0]       fill_col,
  output logic [5:0]       fill_pending
);

  typedef struct packed {
    logic [2:0]  slot;
    logic [8:0]  col;
    logic        wide;
    logic [39:0] data;
  } beat_t;

  beat_t            incoming;
  beat_t            head;
  beat_t            tail;
  beat_t            head_next;
  beat_t            tail_next;
  logic             head_valid;
  logic             tail_valid;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             accept;
  logic             load;
  logic             write;
  logic             collide;
  logic [3:0]       hit;

  logic             half;
  logic [6:0]       base;
  logic [3:0][9:0]  pix;

  logic             w_valid;
  logic [3:0]       w_bank;
  logic [6:0]       w_addr_low;
  logic [6:0]       w_addr_high;
  logic [3:0][9:0]  w_pix;
  logic [2:0]       w_slot;
  logic [5:0]       w_slot_mask;
  logic [8:0]       w_last_col;
  logic             w_line_start;

  // skid buffer
  assign incoming = {pix_slot, pix_col, pix_wide, pix_data};
  assign accept = pix_valid & pix_ready;
  assign write = w_valid & ~collide;
  assign load = head_valid & (~w_valid | write);

  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    head_next = head;
    tail_next = tail;
    if (load) begin
      head_valid_next = tail_valid;
      head_next = tail;
      tail_valid_next = 1'b0;
    end
    if (accept && !head_valid_next) begin
      head_valid_next = 1'b1;
      head_next = incoming;
    end
    else if (accept) begin
      tail_valid_next = 1'b1;
      tail_next = incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      pix_ready <= 1'b0;
    end
    else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      pix_ready <= ~tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    tail <= tail_next;
  end

  // column to bank and address
  // a beat starting at col mod 4 = 2 puts its upper two columns into banks 0 and 1 one word up
  assign half = head.col[1];
  assign base = head.col[8:2];
  assign pix = head.data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      w_valid <= 1'b0;
    end
    else if (load) begin
      w_valid <= 1'b1;
    end
    else if (write) begin
      w_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      w_bank <= half ? {2'b11, {2{head.wide}}} : {{2{head.wide}}, 2'b11};
      w_addr_low <= half ? base + 7'd1 : base;
      w_addr_high <= base;
      w_pix[0] <= half ? pix[2] : pix[0];
      w_pix[1] <= half ? pix[3] : pix[1];
      w_pix[2] <= half ? pix[0] : pix[2];
      w_pix[3] <= half ? pix[1] : pix[3];
      w_slot <= head.slot;
      w_slot_mask <= 6'(8'b1 << head.slot);
      w_last_col <= head.col + (head.wide ? 9'd3 : 9'd1);
      w_line_start <= head.col == 9'd0;
    end
  end

  // hold a write that meets a read of the same word
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hit[b] = rd_en[b] & w_bank[b] & (rd_addr == wr_addr[b]);
    end
  end

  assign collide = |hit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_en[b] = write & w_bank[b];
      wr_addr[b] = b < 2 ? w_addr_low : w_addr_high;
      wr_data[b] = {4'b0, {6{w_pix[b]}}};
    end
  end

  always_comb begin
    wr_mask = '0;
    for (int s = 0; s < 6; s++) begin
      wr_mask[10*s +: 10] = {10{w_slot_mask[s]}};
    end
  end

  // fill state for the read chase
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_valid <= 1'b0;
    end
    else if (write) begin
      fill_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      fill_slot <= w_slot;
      fill_col <= w_last_col;
    end
  end

  // a line start not yet written blocks every read of its slot
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      fill_pending[s] = (head_valid & head.col == 9'd0 & head.slot == 3'(s)) | (tail_valid & tail.col == 9'd0 & tail.slot == 3'(s)) | (w_valid & w_line_start & w_slot == 3'(s));
    end
  end

endmodule
