`timescale 1ns/1ps

module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int EXTRA = 256
) (
  input  logic shift_clk,
  input  logic enable,
  output logic scan_in,
  input  logic scan_out,
  output logic finished,
  output int   faults
);

  int   length;
  int   invert;
  int   cycles;
  int   first_known;
  logic pattern [$];
  logic sampled [$];

  initial begin
    scan_in = 1'b0;
    finished = 1'b0;
    faults = 0;
    if (!$value$plusargs($sformatf("chain%0d_length=%%d", INDEX), length) ||
        !$value$plusargs($sformatf("chain%0d_invert=%%d", INDEX), invert) || length <= 0) begin
      $display("FAIL chain %0d: no length or polarity given", INDEX);
      faults = 1;
      finished = 1'b1;
    end
    else begin
      cycles = length + EXTRA;
      wait (enable);

      // the shift clock starts low with enable; each cycle samples the bit
      // that the last edge moved out, then drives the next one
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        if (cycle > 1) begin
          @(negedge shift_clk);
        end
        sampled.push_back(scan_out);
        pattern.push_back(1'($urandom));
        scan_in = pattern[cycle - 1];
      end
      judge();
      finished = 1'b1;
    end
  end

  // the chain starts unknown, so exactly the first length samples are X and
  // then the pattern follows, once inverted for an odd number of inversions
  task automatic judge();
    int shown = 0;
    first_known = -1;
    for (int cycle = 1; cycle <= cycles && first_known < 0; cycle++) begin
      if (!$isunknown(sampled[cycle - 1])) begin
        first_known = cycle;
      end
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      logic expected;
      expected = cycle <= length ? 1'bx : pattern[cycle - length - 1] ^ 1'(invert);
      if (sampled[cycle - 1] !== expected) begin
        faults++;
        if (shown < 5) begin
          $display("chain %0d cycle %0d: scan_out %b, expected %b", INDEX, cycle, sampled[cycle - 1], expected);
          shown++;
        end
      end
    end
    if (faults != 0) begin
      if (first_known < 0) begin
        $display("FAIL chain %0d: scan_out stayed unknown for %0d cycles", INDEX, cycles);
      end
      else begin
        $display("FAIL chain %0d: %0d of %0d samples wrong, first known bit after %0d cycles, %0d expected",
                 INDEX, faults, cycles, first_known - 1, length);
      end
    end
    else begin
      $display("chain %0d: %0d flops, %s, %0d bits out as shifted in", INDEX, length,
               invert ? "inverting" : "not inverting", EXTRA);
    end
  endtask

endmodule
