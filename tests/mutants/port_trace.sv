module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_ready,
  input logic        out_valid,
  input logic        out_ready,
  input logic [79:0] out_data,
  input logic        out_sof,
  input logic        out_eol,
  input logic        tdo
);

  integer       file = 0;
  string        path;
  longint       cycle = 0;
  logic [88:0]  previous;
  logic [88:0]  present;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  // one line a change of any port the bench sees, at the rising edge
  always @(posedge clk) begin
    present = {1'b1, in_ready, out_valid, out_ready, out_sof, out_eol, tdo, rst_n, in_valid, out_data};
    if (file != 0 && present !== previous) begin
      $fwrite(file, "%0d %b %b %b %b %b %b %b %b %h\n", cycle, in_ready, out_valid, out_ready, out_sof, out_eol, tdo, rst_n, in_valid, out_data);
    end
    previous = present;
    cycle++;
  end

endmodule

bind vaslui_tb port_trace u_port_trace (.*);
