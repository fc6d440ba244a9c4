# repair
# repair of the scan enable tree lifts the case analysis on scan_en, and the
# slew buffers that it added after timing repair landed on closed functional
# nets (three on an out_pack turn path at global route), so it runs first
set scan_enable_repair before_timing
