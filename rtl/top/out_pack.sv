module out_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             drain,
  input  logic [7:0]       quad_valid,
  input  logic [7:0][39:0] quad_data,
  input  logic             quad_sof,
  input  logic             quad_eol,
  output logic [7:0]       quad_free,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [79:0]      out_data,
  output logic             out_sof,
  output logic             out_eol
);

  typedef struct packed {
    logic        sof;
    logic        eol;
    logic [79:0] data;
  } beat_t;

  logic [7:0]             valid_q;
  logic [7:0][39:0]       data_q;
  logic                   sof_q;
  logic                   eol_q;
  logic [7:0][39:0]       write_data;
  logic                   write_sof;
  logic                   write_eol;
  logic [7:0][4:0]        write_ptr;
  logic [7:0][3:0]        read_ptr;
  logic [7:0]             ready;
  logic [7:0][15:0][39:0] store;
  logic [7:0]             sof_store;
  logic [7:0]             eol_store;
  logic [2:0]             turn;
  logic [2:0]             pair;
  logic                   push;
  logic                   pop;
  beat_t                  beat;
  logic                   skid_valid;
  beat_t                  skid;

  // slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
      data_q <= '0;
      sof_q <= 1'b0;
      eol_q <= 1'b0;
    end
    else begin
      valid_q <= quad_valid;
      data_q <= quad_data;
      sof_q <= quad_sof;
      eol_q <= quad_eol;
    end
  end

  // sixteen quad places a slice, each behind its own clock gate
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      write_data[s] = rst_n ? data_q[s] : 40'd0;
    end
    write_sof = rst_n & sof_q;
    write_eol = rst_n & eol_q;
  end

  for (genvar s = 0; s < 8; s++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_ptr[s] <= '0;
      end
      else if (valid_q[s]) begin
        write_ptr[s] <= write_ptr[s] + 5'd1;
      end
    end

    assign ready[s] = write_ptr[s][4:1] != read_ptr[s];

    for (genvar p = 0; p < 16; p++) begin : g_place
      logic        gated_clk;
      logic [39:0] place;

      clk_gate u_gate (
        .clk         (clk),
        .enable      ((valid_q[s] && write_ptr[s][3:0] == 4'(p)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // reset comes in through the data, which is zero while the gate is forced open
      always_ff @(posedge gated_clk) begin
        place <= write_data[s];
      end

      assign store[s][p] = place;

      if (s == 0 && p % 2 == 0) begin : g_sof
        logic flag;

        always_ff @(posedge gated_clk) begin
          flag <= write_sof;
        end

        assign sof_store[p/2] = flag;
      end

      if (s == 7 && p % 2 == 1) begin : g_eol
        logic flag;

        always_ff @(posedge gated_clk) begin
          flag <= write_eol;
        end

        assign eol_store[p/2] = flag;
      end
    end
  end

  // round robin over stripes 0 to 7, two quads of one stripe a beat
  assign pair = read_ptr[turn][2:0];
  assign push = ready[turn] & ~skid_valid & ~drain;
  assign pop = out_valid & out_ready;

  always_comb begin
    beat.data = {store[turn][{pair, 1'b1}], store[turn][{pair, 1'b0}]};
    beat.sof = turn == 3'd0 & sof_store[pair];
    beat.eol = turn == 3'd7 & eol_store[pair];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      turn <= '0;
      read_ptr <= '0;
      quad_free <= '0;
    end
    else begin
      turn <= turn + {2'd0, push};
      if (push) begin
        read_ptr[turn] <= read_ptr[turn] + 4'd1;
      end
      for (int s = 0; s < 8; s++) begin
        quad_free[s] <= push & turn == 3'(s);
      end
    end
  end

  // output skid buffer; while draining for the memory test only the offered beat completes
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (!out_valid || pop) begin
      out_valid <= (skid_valid & ~drain) | push;
      skid_valid <= 1'b0;
    end
    else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end
    else if ((!out_valid || pop) && skid_valid) begin
      out_data <= skid.data;
      out_sof <= skid.sof;
      out_eol <= skid.eol;
    end
    else if ((!out_valid || pop) && push) begin
      out_data <= beat.data;
      out_sof <= beat.sof;
      out_eol <= beat.eol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid <= '0;
    end
    else if (out_valid && !pop && push) begin
      skid <= beat;
    end
  end

endmodule
