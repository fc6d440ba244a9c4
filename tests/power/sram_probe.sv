`timescale 1ns/1ps

module sram_probe #(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic read,
  input logic write,
  input logic read_clock,
  input logic write_clock
);

  // the power window, edges after sram_from_ns up to sram_to_ns; none unless both are given
  real    window_from = 0.0;
  real    window_to = -1.0;
  longint window_cycles = 0;
  longint window_reads = 0;
  longint window_writes = 0;

  initial begin
    real from_ns;
    real to_ns;
    if ($value$plusargs("sram_from_ns=%f", from_ns) && $value$plusargs("sram_to_ns=%f", to_ns)) begin
      window_from = from_ns;
      window_to = to_ns;
    end
  end

  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint unknown = 0;
  longint read_pulses = 0;
  longint write_pulses = 0;
  longint first_read = -1;
  longint last_read = -1;

  // enables sampled at the edge, as the clock gate takes them
  always @(posedge clk) begin
    cycles++;
    if (read === 1'b1) begin
      reads++;
      if (first_read < 0) begin
        first_read = cycles;
      end
      last_read = cycles;
    end
    if (write === 1'b1) begin
      writes++;
    end
    if ($isunknown({read, write})) begin
      unknown++;
    end
    if ($realtime > window_from && $realtime <= window_to) begin
      window_cycles++;
      if (read === 1'b1) begin
        window_reads++;
      end
      if (write === 1'b1) begin
        window_writes++;
      end
    end
  end

  // gated clock edges at the macro, to cross-check the enable counts
  always @(posedge read_clock) begin
    if (read_clock === 1'b1) begin
      read_pulses++;
    end
  end

  always @(posedge write_clock) begin
    if (write_clock === 1'b1) begin
      write_pulses++;
    end
  end

  final begin
    $display("SRAM_ACCESS %m %s cycles %0d reads %0d writes %0d unknown %0d read_pulses %0d write_pulses %0d first_read %0d last_read %0d window_cycles %0d window_reads %0d window_writes %0d",
             MACRO, cycles, reads, writes, unknown, read_pulses, write_pulses, first_read, last_read,
             window_cycles, window_reads, window_writes);
  end

endmodule

// a filter RAM has one port: ce_in is an access and we_in tells a write, and its one gated clock counts both
bind coef_ram sram_probe #(.MACRO("fakeram_256x64")) u_sram_probe (
  .clk         (clk),
  .read        (ram_ce && !ram_we),
  .write       (ram_ce && ram_we),
  .read_clock  (ram_clk),
  .write_clock (1'b0)
);

bind lb_ram sram_probe #(.MACRO("fakeregfile_128x64")) u_sram_probe (
  .clk         (clk),
  .read        (ren),
  .write       (wen),
  .read_clock  (rclk),
  .write_clock (wclk)
);
