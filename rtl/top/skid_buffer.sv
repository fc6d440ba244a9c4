module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             block,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             accept;
  logic             pop;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // accept implies an empty skid entry, because in_ready follows it
  assign main_load = accept & (~out_valid | pop) & ~skid_valid;
  assign skid_load = accept & out_valid & ~pop;
  assign main_valid_next = skid_valid | main_load | (out_valid & ~pop);
  assign skid_valid_next = skid_load | (skid_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      out_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next & ~block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end
    else if (pop && skid_valid) begin
      out_data <= skid_data;
    end
    else if (main_load) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end
    else if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
