`timescale 1ns/1ps

module latency_harness;

  vaslui_slice_tb bench ();

  int row_counts [$];
  longint issue_cycles [$];
  int reads_in_row;
  int row_length;
  longint edge_count;
  int measured;
  int latency_max;
  int latency_min;
  int extra_quads;
  int overlapping_reads;

  wire [3:0] reads = {bench.dut.u_lb3.u_ram.ren_in, bench.dut.u_lb2.u_ram.ren_in,
                      bench.dut.u_lb1.u_ram.ren_in, bench.dut.u_lb0.u_ram.ren_in};

  initial begin
    latency_max = -1;
    latency_min = 1 << 30;
    row_length = -1;
  end

  always @(posedge bench.clk) begin
    int latency;
    edge_count++;
    if (!bench.rst_n || bench.flush) begin
      row_counts.delete();
      issue_cycles.delete();
      row_length = -1;
      reads_in_row = 0;
    end else begin
      if (bench.row_valid) begin
        row_counts.push_back(int'(bench.row_count));
      end

      if ($countones(reads) > 1) begin
        overlapping_reads++;
      end
      // a row primes with four reads, so its fifth read is window 0's issue read
      if (reads != 4'd0) begin
        if (row_length < 0 && row_counts.size() > 0) begin
          row_length = row_counts.pop_front() + 4;
          reads_in_row = 0;
        end
        if (reads_in_row >= 4) begin
          issue_cycles.push_back(edge_count);
        end
        reads_in_row++;
        if (reads_in_row == row_length) begin
          row_length = -1;
        end
      end

      if (bench.quad_valid) begin
        if (issue_cycles.size() == 0) begin
          extra_quads++;
        end else begin
          latency = int'(edge_count - issue_cycles.pop_front());
          measured++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency < latency_min) begin
            latency_min = latency;
          end
        end
      end
    end
  end

  final begin
    if (extra_quads != 0 || overlapping_reads != 0) begin
      $display("latency harness: %0d quads without an issue read, %0d cycles with reads of two banks",
               extra_quads, overlapping_reads);
    end
    if (measured > 0 && extra_quads == 0 && overlapping_reads == 0) begin
      $display("latency min %0d cycles", latency_min);
      $display("latency max %0d cycles", latency_max);
      $display("latency windows %0d", measured);
    end else begin
      $display("latency measured nothing");
    end
  end

endmodule
