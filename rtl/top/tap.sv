module tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        bist_done_clk,
  input  logic [79:0] bist_fail_clk,
  input  logic [6:0]  errors_clk
);

  localparam logic [31:0] ID_VALUE = 32'h15C1A001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_ERROR_STATUS = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [80:0] dr;
  logic [80:0] dr_capture;
  logic [80:0] dr_shifted;
  logic        done_tck;
  logic [79:0] fail_tck;
  logic        done_sync;
  logic [6:0]  errors_sync;
  logic        sel_idcode;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_error;
  logic        sel_bypass;
  logic        start_tck;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end
    else begin
      state <= state_next;
    end
  end

  // instruction register; unknown codes select bypass
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= '0;
    end
    else begin
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end
      else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end
      else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
    end
  end

  assign sel_idcode = ir == IR_IDCODE;
  assign sel_ctrl = ir == IR_BIST_CTRL;
  assign sel_status = ir == IR_BIST_STATUS;
  assign sel_error = ir == IR_ERROR_STATUS;
  assign sel_bypass = ~sel_idcode & ~sel_ctrl & ~sel_status & ~sel_error;

  // one shift register serves every data register; tdi enters at the top bit of the selected length
  always_comb begin
    dr_capture = '0;
    if (sel_idcode) begin
      dr_capture[31:0] = ID_VALUE;
    end
    else if (sel_ctrl) begin
      dr_capture[0] = bist_request;
    end
    else if (sel_status) begin
      dr_capture = {fail_tck, done_tck};
    end
    else if (sel_error) begin
      dr_capture[6:0] = errors_sync;
    end
  end

  always_comb begin
    dr_shifted = {tdi, dr[80:1]};
    if (sel_idcode) begin
      dr_shifted[31] = tdi;
    end
    if (sel_error) begin
      dr_shifted[6] = tdi;
    end
    if (sel_ctrl || sel_bypass) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end
    else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end
    else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end
    else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end
    else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end
  end

  // memory test handshake
  assign start_tck = state == UPDATE_DR & sel_ctrl & ~bist_request & dr[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end
    else if (state == UPDATE_DR && sel_ctrl) begin
      bist_request <= dr[0];
    end
  end

  sync_bit u_done_sync (
    .clk (tck),
    .d   (bist_done_clk),
    .q   (done_sync)
  );

  // the clk side holds done only while the request is 1, and it has cleared the last run's
  // done while the request was 0, so the level after a start is the present run's; the fail
  // bits are stable in the clk domain from done until the next start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_tck <= 1'b0;
      fail_tck <= '0;
    end
    else if (start_tck) begin
      done_tck <= 1'b0;
      fail_tck <= '0;
    end
    else if (done_sync && !done_tck && bist_request) begin
      done_tck <= 1'b1;
      fail_tck <= bist_fail_clk;
    end
  end

  for (genvar e = 0; e < 7; e++) begin : g_error_sync
    sync_bit u_sync (
      .clk (tck),
      .d   (errors_clk[e]),
      .q   (errors_sync[e])
    );
  end

endmodule
