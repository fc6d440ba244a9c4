module row_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_load,
  output logic        frame_free,
  input  logic [7:0]  frame_half,
  input  logic [11:0] frame_height,
  input  logic [47:0] frame_strength,
  input  logic [23:0] frame_coherence,
  input  logic        load_busy,
  output logic        load_grant,
  input  logic        line_start,
  input  logic [2:0]  line_slot,
  input  logic        line_parity,
  input  logic        line_frame_first,
  input  logic        line7_begun,
  input  logic        cut_valid,
  input  logic [11:0] cut_lines,
  output logic [5:0]  slot_free,
  output logic        command_cfg_valid,
  output logic [1:0]  command_cfg_sel,
  output logic [47:0] command_cfg_data,
  output logic        command_row_valid,
  output logic [14:0] command_row_slots,
  output logic [7:0]  command_row_half,
  output logic        command_row_first,
  input  logic [7:0]  row_taken,
  input  logic [7:0]  row_done,
  input  logic [7:0]  idle,
  input  logic [7:0]  bist_done,
  input  logic [79:0] bist_fail,
  output logic [7:0]  hold,
  output logic [7:0]  flush,
  output logic [7:0]  bist_start,
  output logic        spine_flush,
  output logic        bist_busy,
  input  logic        out_busy,
  input  logic        bist_request,
  output logic        bist_done_clk,
  output logic [79:0] bist_fail_clk
);

  // a slice with an active row is never idle while held, so the drain waits out the window latency
  // instead: at most 36 cycles from issue to quad, plus the port registers both ways
  localparam logic [5:0] DRAIN_CYCLES = 6'd63;

  typedef enum logic [1:0] {
    SEND_STRENGTH,
    SEND_COHERENCE,
    SEND_ROWS
  } phase_t;

  typedef enum logic [2:0] {
    B_IDLE,
    B_DRAIN,
    B_FLUSH,
    B_START,
    B_WAIT
  } bist_t;

  logic [7:0]       taken_q;
  logic [7:0]       done_q;
  logic [7:0]       idle_q;
  logic [7:0]       bist_done_q;

  // frame being filled (next) and frame being sequenced (current)
  logic             next_valid;
  logic             next_parity;
  logic [11:0]      next_lines;
  logic [2:0]       next_slot0;
  logic             current_valid;
  logic             current_parity;
  phase_t           current_phase;
  logic [11:0]      current_height;
  logic [7:0]       current_half;
  logic [11:0]      current_lines;
  logic             current_cut;
  logic [11:0]      current_row;
  logic [2:0]       current_slot;
  logic             frame_parity;

  logic [7:0]       credit;
  logic [3:0]       issue_seq;
  logic [3:0]       done_seq;
  logic [7:0][2:0]  ahead;
  logic [5:0]       reading;
  logic [5:0]       reading_parity;
  logic [5:0]       busy;
  logic [5:0][3:0]  release_seq;

  bist_t            bist_state;
  bist_t            bist_next;
  logic [5:0]       drain_count;
  logic [7:0]       seen_low;
  logic             request_sync;
  logic             request_prev;

  logic             current_receiving;
  logic             event_cur;
  logic             event_next;
  logic             first_cur;
  logic             first_next;
  logic [11:0]      next_lines_new;
  logic [2:0]       next_slot0_new;
  logic             current_done;
  logic             promote;
  logic             issue_ok;
  logic [12:0]      row_plus1;
  logic [12:0]      row_plus2;
  logic             below1;
  logic             below2;
  logic [11:0]      newest;
  logic             lines_ready;
  logic             issue_row;
  logic             all_done;
  logic [2:0]       slot_up1;
  logic [2:0]       slot_up2;
  logic [2:0]       slot_down1;
  logic [2:0]       slot_down2;
  logic [5:0]       window_slots;
  logic             last_row;
  logic             start;
  logic             complete;
  logic             clear;

  function automatic logic [2:0] slot_inc(input logic [2:0] slot);
    slot_inc = slot == 3'd5 ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] slot_dec(input logic [2:0] slot);
    slot_dec = slot == 3'd0 ? 3'd5 : slot - 3'd1;
  endfunction

  assign clear = spine_flush;

  // slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken_q <= '0;
      done_q <= '0;
      idle_q <= '0;
      bist_done_q <= '0;
    end
    else begin
      taken_q <= row_taken;
      done_q <= row_done;
      idle_q <= idle;
      bist_done_q <= bist_done;
    end
  end

  // line events go to the current frame until all its lines have begun in stripe 7
  assign current_receiving = current_valid & ~current_cut & current_lines < current_height;
  assign event_cur = line7_begun & current_receiving;
  assign event_next = line7_begun & ~current_receiving;
  assign first_cur = line_start & line_frame_first & current_valid & current_parity == line_parity;
  assign first_next = line_start & line_frame_first & ~first_cur;
  assign next_lines_new = next_lines + {11'd0, event_next};
  assign next_slot0_new = first_next ? line_slot : next_slot0;

  // a frame ends only once every slice has taken its last row, because a slice copies the
  // thresholds when it takes a frame's first row, and a frame of one line can wait behind
  // the last row of the frame before
  assign current_done = current_valid & current_phase == SEND_ROWS & current_row >= current_height & (&credit);
  assign promote = next_valid & (~current_valid | current_done);
  assign frame_free = ~next_valid & ~(current_valid & current_phase != SEND_ROWS);

  // commands
  // rows still go out while a filter load waits for the slices, which it needs to become idle
  assign issue_ok = ~load_grant & ~bist_busy;
  assign row_plus1 = {1'b0, current_row} + 13'd1;
  assign row_plus2 = {1'b0, current_row} + 13'd2;
  assign below1 = row_plus1 < {1'b0, current_height};
  assign below2 = row_plus2 < {1'b0, current_height};
  assign newest = below2 ? row_plus2[11:0] : current_height - 12'd1;
  assign lines_ready = current_cut | current_lines > newest;
  assign issue_row = current_valid & current_phase == SEND_ROWS & current_row < current_height & (&credit) & issue_ok & lines_ready;
  assign last_row = ~below1;

  assign slot_up1 = current_row >= 12'd1 ? slot_dec(current_slot) : current_slot;
  assign slot_up2 = current_row >= 12'd2 ? slot_dec(slot_up1) : slot_up1;
  assign slot_down1 = below1 ? slot_inc(current_slot) : current_slot;
  assign slot_down2 = below2 ? slot_inc(slot_down1) : slot_down1;

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      window_slots[t] = slot_up2 == 3'(t) | slot_up1 == 3'(t) | current_slot == 3'(t) | slot_down1 == 3'(t) | slot_down2 == 3'(t);
    end
  end

  assign command_cfg_valid = current_valid & current_phase != SEND_ROWS & issue_ok;
  assign command_cfg_sel = current_phase == SEND_STRENGTH ? 2'd1 : 2'd2;
  assign command_cfg_data = current_phase == SEND_STRENGTH ? frame_strength : {24'd0, frame_coherence};
  assign command_row_valid = issue_row;
  assign command_row_slots = {slot_down2, slot_down1, current_slot, slot_up1, slot_up2};
  assign command_row_half = current_half;
  assign command_row_first = current_row == 12'd0;

  // frames
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      next_valid <= 1'b0;
      next_parity <= 1'b0;
      next_lines <= '0;
      next_slot0 <= '0;
      frame_parity <= 1'b0;
    end
    else if (frame_load) begin
      next_valid <= 1'b1;
      next_parity <= ~frame_parity;
      next_lines <= '0;
      frame_parity <= ~frame_parity;
    end
    else begin
      next_valid <= next_valid & ~promote;
      next_lines <= next_lines_new;
      next_slot0 <= next_slot0_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      current_valid <= 1'b0;
      current_parity <= 1'b0;
      current_phase <= SEND_STRENGTH;
      current_height <= '0;
      current_half <= '0;
      current_lines <= '0;
      current_cut <= 1'b0;
      current_row <= '0;
      current_slot <= '0;
    end
    else if (promote) begin
      current_valid <= 1'b1;
      current_parity <= next_parity;
      current_phase <= SEND_STRENGTH;
      current_height <= frame_height;
      current_half <= frame_half;
      current_lines <= next_lines_new;
      current_cut <= 1'b0;
      current_row <= '0;
      current_slot <= next_slot0_new;
    end
    else if (current_done) begin
      current_valid <= 1'b0;
    end
    else begin
      if (command_cfg_valid) begin
        current_phase <= current_phase == SEND_STRENGTH ? SEND_COHERENCE : SEND_ROWS;
      end
      if (cut_valid) begin
        current_cut <= 1'b1;
        current_height <= cut_lines;
      end
      if (first_cur) begin
        current_slot <= line_slot;
      end
      current_lines <= current_lines + {11'd0, event_cur};
      if (issue_row) begin
        current_row <= current_row + 12'd1;
        current_slot <= slot_inc(current_slot);
      end
    end
  end

  // row credits and completed rows
  assign all_done = ahead[0] != 3'd0 & ahead[1] != 3'd0 & ahead[2] != 3'd0 & ahead[3] != 3'd0 & ahead[4] != 3'd0 & ahead[5] != 3'd0 & ahead[6] != 3'd0 & ahead[7] != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      credit <= '1;
      issue_seq <= '0;
      done_seq <= '0;
      ahead <= '0;
    end
    else begin
      for (int s = 0; s < 8; s++) begin
        if (issue_row) begin
          credit[s] <= 1'b0;
        end
        else if (taken_q[s]) begin
          credit[s] <= 1'b1;
        end
        ahead[s] <= ahead[s] + {2'd0, done_q[s]} - {2'd0, all_done};
      end
      issue_seq <= issue_seq + {3'd0, issue_row};
      done_seq <= done_seq + {3'd0, all_done};
    end
  end

  // line slots: a slot is free once no issued row still reads it and no later row will
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reading <= '0;
      reading_parity <= '0;
      busy <= '0;
      release_seq <= '0;
      slot_free <= '0;
    end
    else begin
      for (int t = 0; t < 6; t++) begin
        if (line_start && line_slot == 3'(t)) begin
          reading[t] <= 1'b1;
          reading_parity[t] <= line_parity;
        end
        else if (current_done && reading_parity[t] == current_parity) begin
          reading[t] <= 1'b0;
        end
        else if (issue_row && current_row >= 12'd2 && !last_row && slot_up2 == 3'(t)) begin
          reading[t] <= 1'b0;
        end
        if (issue_row && window_slots[t]) begin
          busy[t] <= 1'b1;
          release_seq[t] <= issue_seq;
        end
        else if (all_done && release_seq[t] == done_seq) begin
          busy[t] <= 1'b0;
        end
      end
      slot_free <= ~(reading | busy);
    end
  end

  // filter loads wait for every slice to be idle and every row to be done
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      load_grant <= 1'b0;
    end
    else begin
      load_grant <= load_busy & ~bist_busy & (load_grant | (~current_valid & ~next_valid & issue_seq == done_seq & (&idle_q)));
    end
  end

  // memory test
  sync_bit u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  // in reset the edge detector keeps a 0 that it sees, so a rise written during the reset
  // starts a run once it ends, while a request left at 1 over the reset starts nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_prev <= request_prev & request_sync;
    end
    else begin
      request_prev <= request_sync;
    end
  end

  assign start = rst_n & request_sync & ~request_prev & bist_state == B_IDLE;
  assign complete = rst_n & bist_state == B_WAIT & (&seen_low) & (&bist_done_q);

  always_comb begin
    bist_next = bist_state;
    unique case (bist_state)
      B_IDLE: bist_next = start ? B_DRAIN : B_IDLE;
      B_DRAIN: bist_next = drain_count == DRAIN_CYCLES && !out_busy ? B_FLUSH : B_DRAIN;
      B_FLUSH: bist_next = B_START;
      B_START: bist_next = B_WAIT;
      B_WAIT: bist_next = complete ? B_IDLE : B_WAIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state <= B_IDLE;
      drain_count <= '0;
      seen_low <= '0;
      bist_busy <= 1'b0;
      spine_flush <= 1'b0;
      hold <= '0;
      flush <= '0;
      bist_start <= '0;
    end
    else begin
      bist_state <= bist_next;
      drain_count <= bist_state == B_DRAIN && drain_count != DRAIN_CYCLES ? drain_count + 6'd1 : bist_state == B_DRAIN ? drain_count : 6'd0;
      seen_low <= bist_state == B_WAIT ? seen_low | ~bist_done_q : 8'd0;
      bist_busy <= bist_next != B_IDLE;
      spine_flush <= bist_next == B_FLUSH;
      hold <= {8{bist_next != B_IDLE}};
      flush <= {8{bist_next == B_FLUSH}};
      bist_start <= {8{bist_next == B_START}};
    end
  end

  // done and fail survive rst_n. Done is held only while the request is 1, so the TAP can
  // take it as a level that belongs to the present request, whether or not tck ran meanwhile.
  always_ff @(posedge clk) begin
    if (start) begin
      bist_done_clk <= 1'b0;
      bist_fail_clk <= '0;
    end
    else if (!request_sync) begin
      bist_done_clk <= 1'b0;
    end
    else if (complete) begin
      bist_done_clk <= 1'b1;
      bist_fail_clk <= bist_fail;
    end
  end

endmodule
