module coef_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic  [7:0] rd_addr,
  input  logic        wr_en,
  input  logic  [7:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic  [7:0] bist_addr,
  input  logic [63:0] bist_wd,
  output logic [63:0] rd_data
);

  // bist mux, a filter write winning over a read
  logic        ram_ce;
  logic        ram_we;
  logic  [7:0] ram_addr;
  logic [63:0] ram_wd;
  logic        ram_clk;

  // the gated clock runs through scan shift, when the macro must not be accessed
  assign ram_ce = !scan_en && (bist_sel ? bist_ce : rd_en || wr_en);
  assign ram_we = bist_sel ? bist_we : wr_en;
  assign ram_addr = bist_sel ? bist_addr : wr_en ? wr_addr : rd_addr;
  assign ram_wd = bist_sel ? bist_wd : wr_data;

  // the macro is clocked only when accessed, so its read data holds between reads
  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (rd_data)
  );

endmodule
