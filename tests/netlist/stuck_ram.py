#!/usr/bin/env python3
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

read = "rd_out <= mem[addr_in];"
anchor = "  integer    word;\n"
if text.count(read) != 1 or text.count(anchor) != 1:
    sys.exit(f"{source}: the read or the declarations are not where they were, so no stuck bit was placed")

# one bit of the read data stuck at 1, in the one instance named by +stuck_ram
stuck = """
  reg [63:0] stuck_mask;
  string     stuck_path;
  string     path;
  string     written;
  integer    stuck_bit;

  // the path without the marks of escaped names, which simulators print apart
  initial begin
    stuck_mask = 64'd0;
    written = $sformatf("%m");
    path = "";
    for (int i = 0; i < written.len(); i++) begin
      if (written[i] != "\\\\" && written[i] != " ") begin
        path = {path, written.substr(i, i)};
      end
    end
    if ($value$plusargs("stuck_ram=%s", stuck_path) && stuck_path == path) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 0;
      end
      stuck_mask[stuck_bit] = 1'b1;
      $display("stuck bit %0d at 1 in %s", stuck_bit, path);
    end
  end
"""
text = text.replace(anchor, anchor + stuck)
text = text.replace(read, "rd_out <= mem[addr_in] | stuck_mask;")
with open(target, "w") as handle:
    handle.write(text)
