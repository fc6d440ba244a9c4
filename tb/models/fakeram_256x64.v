module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer    word;

  // an unknown enable or address may have written any word it could reach
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (^addr_in === 1'bx) begin
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1) begin
            mem[word] <= {64{1'bx}};
          end
        end else begin
          mem[addr_in] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
