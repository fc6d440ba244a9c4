module window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             hold,
  input  logic             row_valid,
  input  logic [14:0]      row_slots,
  input  logic [8:0]       row_count,
  input  logic             row_first,
  output logic             row_taken,
  output logic             first_taken,
  output logic             row_done,
  input  logic             quad_free,
  input  logic             quad_valid,
  output logic             idle,
  input  logic             fill_valid,
  input  logic [2:0]       fill_slot,
  input  logic [8:0]       fill_col,
  input  logic [5:0]       fill_pending,
  output logic [3:0]       rd_en,
  output logic [6:0]       rd_addr,
  input  logic [3:0][63:0] rd_data,
  output logic             issue,
  output logic             win_valid,
  output logic [249:0]     win_pix,
  output logic [1:0]       win_tag
);

  localparam int LATENCY = 3;
  localparam logic [4:0] CREDITS = 5'd16;

  logic                pend_valid;
  logic [14:0]         pend_slots;
  logic [8:0]          pend_last;
  logic                pend_first;

  logic                act_valid;
  logic [14:0]         act_slots;
  logic [8:0]          act_last;
  logic                act_first;
  logic [8:0]          col;
  logic [1:0]          gap;
  logic [4:0]          credits;
  logic [4:0]          in_flight;

  logic [7:0]          pending_slots;
  logic [8:0]          chase_col;
  logic                chase_ok;
  logic                chase_ready;
  logic                start;
  logic                priming;
  logic                next_window;
  logic                read;
  logic                spend;
  logic                last;
  logic                take;
  logic                busy;

  logic [1:0]          r_tag;
  logic [14:0]         r_slots;
  logic                d_valid;
  logic [3:0]          d_bank;
  logic                d_issue;
  logic [1:0]          d_tag;
  logic [14:0]         d_slots;
  logic                c_valid;
  logic                c_issue;
  logic [1:0]          c_tag;
  logic [14:0]         c_slots;
  logic [59:0]         c_word;
  logic [59:0]         word;
  logic [4:0][9:0]     line;
  logic [4:0][4:0][9:0] win;

  // read chase
  assign pending_slots = {2'b00, fill_pending};
  assign chase_col = col == 9'd0 ? 9'd4 : col;

  always_comb begin
    chase_ok = 1'b1;
    for (int y = 0; y < 5; y++) begin
      if (pending_slots[act_slots[3*y +: 3]] || (fill_valid && fill_slot == act_slots[3*y +: 3] && chase_col > fill_col)) begin
        chase_ok = 1'b0;
      end
    end
  end

  // the chase result is registered, so it is cleared for the cycle after a read or a row change
  // a fill state one cycle old never allows a read that the present one blocks
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      chase_ready <= 1'b0;
    end
    else begin
      chase_ready <= chase_ok & ~take & ~read;
    end
  end

  // read decision
  // the five priming reads run back to back once the row starts, so hold and credit are checked at their start
  assign start = act_valid & col == 9'd0 & credits != 5'd0 & ~hold & chase_ready;
  assign priming = act_valid & col != 9'd0 & col < 9'd5;
  assign next_window = act_valid & col > 9'd4 & gap == 2'd0 & credits != 5'd0 & ~hold & chase_ready;
  assign read = start | priming | next_window;
  assign spend = start | next_window;
  assign last = read & col == act_last;
  assign take = pend_valid & (~act_valid | last);

  // pending row
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pend_valid <= 1'b0;
    end
    else if (row_valid) begin
      pend_valid <= 1'b1;
    end
    else if (take) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      pend_slots <= row_slots;
      pend_last <= row_count + 9'd3;
      pend_first <= row_first;
    end
  end

  // active row
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      act_valid <= 1'b0;
    end
    else if (take) begin
      act_valid <= 1'b1;
    end
    else if (last) begin
      act_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      act_slots <= pend_slots;
      act_last <= pend_last;
      act_first <= pend_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || take || last) begin
      col <= 9'd0;
    end
    else if (read) begin
      col <= col + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gap <= 2'd0;
    end
    else if (read && col > 9'd3) begin
      gap <= 2'd3;
    end
    else if (gap != 2'd0) begin
      gap <= gap - 2'd1;
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credits <= CREDITS;
    end
    else begin
      credits <= credits - {4'd0, spend} + {3'd0, quad_free, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      row_taken <= 1'b0;
      first_taken <= 1'b0;
      row_done <= 1'b0;
    end
    else begin
      row_taken <= take;
      first_taken <= take & pend_first;
      row_done <= last;
    end
  end

  // line-buffer read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 4'd0;
      issue <= 1'b0;
    end
    else begin
      rd_en <= read ? 4'(5'b1 << col[1:0]) : 4'd0;
      issue <= read & col > 9'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      rd_addr <= col[8:2];
      r_tag <= {last, act_first & col == 9'd4};
      r_slots <= act_slots;
    end
  end

  // capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      c_valid <= 1'b0;
      win_valid <= 1'b0;
    end
    else begin
      d_valid <= |rd_en;
      c_valid <= d_valid;
      win_valid <= c_valid & c_issue;
    end
  end

  always_ff @(posedge clk) begin
    d_bank <= rd_en;
    d_issue <= issue;
    d_tag <= r_tag;
    d_slots <= r_slots;
    c_issue <= d_issue;
    c_tag <= d_tag;
    c_slots <= d_slots;
  end

  always_comb begin
    word = '0;
    for (int b = 0; b < 4; b++) begin
      word = word | (rd_data[b][59:0] & {60{d_bank[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      c_word <= word;
    end
  end

  // slot select and window registers
  always_comb begin
    for (int y = 0; y < 5; y++) begin
      case (c_slots[3*y +: 3])
        3'd0: line[y] = c_word[9:0];
        3'd1: line[y] = c_word[19:10];
        3'd2: line[y] = c_word[29:20];
        3'd3: line[y] = c_word[39:30];
        3'd4: line[y] = c_word[49:40];
        3'd5: line[y] = c_word[59:50];
        default: line[y] = 10'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      for (int y = 0; y < 5; y++) begin
        win[y] <= {line[y], win[y][4:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && c_issue) begin
      win_tag <= c_tag;
    end
  end

  assign win_pix = win;

  // windows between issue and quad
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
    end
    else begin
      in_flight <= in_flight + {4'd0, issue} - {4'd0, quad_valid};
    end
  end

  // while held, rows wait and only a started priming block and the windows in flight count
  assign busy = (~hold & (row_valid | pend_valid | act_valid)) | priming | (|rd_en) | d_valid | c_valid | in_flight != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end
    else begin
      idle <= ~busy;
    end
  end

  // the start state is random, so the assertions wait for a first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // command and credit rules
  a_row_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || flush) row_valid |-> !pend_valid || take);
  a_credit_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits <= CREDITS);
  a_window_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) issue |-> !$past(issue, 1) && !$past(issue, 2) && !$past(issue, 3));

endmodule
