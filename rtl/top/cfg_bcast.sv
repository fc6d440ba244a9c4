module cfg_bcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             filter_valid,
  input  logic [10:0]      filter_addr,
  input  logic [63:0]      filter_data,
  input  logic             seq_cfg_valid,
  input  logic [1:0]       seq_cfg_sel,
  input  logic [47:0]      seq_cfg_data,
  input  logic             seq_row_valid,
  input  logic [14:0]      seq_row_slots,
  input  logic [7:0]       seq_row_half,
  input  logic             seq_row_first,
  output logic [7:0]       cfg_valid,
  output logic [7:0][1:0]  cfg_sel,
  output logic [7:0][10:0] cfg_addr,
  output logic [7:0][63:0] cfg_data,
  output logic [7:0]       row_valid,
  output logic [7:0][14:0] row_slots,
  output logic [7:0][8:0]  row_count,
  output logic [7:0]       row_first
);

  typedef struct packed {
    logic        cfg_valid;
    logic [1:0]  cfg_sel;
    logic [10:0] cfg_addr;
    logic [63:0] cfg_data;
    logic        row_valid;
    logic [14:0] row_slots;
    logic [7:0]  row_half;
    logic        row_first;
  } command_t;

  command_t       merged;
  command_t       centre;
  command_t [3:0] column;

  // filter writes and sequencer commands never meet, because the sequencer waits out every load
  always_comb begin
    merged.cfg_valid = filter_valid | seq_cfg_valid;
    merged.cfg_sel = filter_valid ? 2'd0 : seq_cfg_sel;
    merged.cfg_addr = filter_valid ? filter_addr : 11'd0;
    merged.cfg_data = filter_valid ? filter_data : {16'd0, seq_cfg_data};
    merged.row_valid = seq_row_valid;
    merged.row_slots = seq_row_slots;
    merged.row_half = seq_row_half;
    merged.row_first = seq_row_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre <= '0;
    end
    else begin
      centre <= merged;
    end
  end

  // one copy a slice column drives the two slices facing each other across the spine
  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column[c] <= '0;
      end
      else begin
        column[c] <= centre;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slice
      assign cfg_valid[2*c+k] = column[c].cfg_valid;
      assign cfg_sel[2*c+k] = column[c].cfg_sel;
      assign cfg_addr[2*c+k] = column[c].cfg_addr;
      assign cfg_data[2*c+k] = column[c].cfg_data;
      assign row_valid[2*c+k] = column[c].row_valid;
      assign row_slots[2*c+k] = column[c].row_slots;
      assign row_count[2*c+k] = {column[c].row_half, 1'b0};
      assign row_first[2*c+k] = column[c].row_first;
    end
  end

endmodule
