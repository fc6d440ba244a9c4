module lb_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_sel,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_raddr,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wd,
  input  logic [63:0] bist_wmask
);

  logic        ren;
  logic        wen;
  logic [6:0]  raddr;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic        rclk;
  logic        wclk;

  // bist mux
  assign ren = bist_sel ? bist_ren : rd_en;
  assign wen = bist_sel ? bist_wen : wr_en;
  assign raddr = bist_sel ? bist_raddr : rd_addr;
  assign waddr = bist_sel ? bist_waddr : wr_addr;
  assign wdata = bist_sel ? bist_wd : wr_data;
  assign wmask = bist_sel ? bist_wmask : wr_mask;

  // port clocks
  clk_gate u_rclk_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (rclk)
  );

  clk_gate u_wclk_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (wclk)
  );

  fakeregfile_128x64 u_ram (
    .rdata_out (rd_data),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (wclk),
    .rclk      (rclk)
  );

endmodule
