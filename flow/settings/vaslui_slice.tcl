# outline
# the three filter RAM pairs with their lane channels take 138.3 um of the
# width, so the core is 140 um wide, and the height sets the utilization.
# Routed, the slice holds 3,424 um2 of cells, 78 um2 of taps and 5,337 um2 of
# macros, which fill 52% of a 140 x 121.5 um core (17,013 um2). A margin of
# two rows keeps the outer rails and their vias inside the outline, so the
# abstract is 1.08 um larger each way.
set core_width  140.0
set core_height 121.5
set core_margin 0.54

# utilization
# the tree, hold buffers on the SRAM inputs and routing repair added 2.7% to
# the placed cell area. With 5,415 um2 of macros and taps in 17,013 um2, a
# routed 51 to 53% at 2 to 6% of growth needs 50.0 to 52.0% at placement.
set target_utilization 0.52
set placed_utilization {50.0 52.0}
set routed_growth 1.03

# routing
set signal_layers M2-M6
set clock_layers  M4-M6
set top_layer     M6

# macros
# corners go on the M4 track pitch in y, so every macro pin sits on a track,
# and on the 0.432 um grid of sites and M5 tracks in x. Rows are cut around
# the macros, so the row pitch need not divide their places.
set macro_grid_x 0.432
set macro_grid_y 0.048
set macro_orients {R0 MY}

# the six filter RAMs stand as three lane pairs, group 0 mirrored on the west
# of each pair and group 1 on the east, so both pin edges of a lane face one
# channel that holds the lane mux. Pairs stand back to back.
set ram_pair_channel 12.096
set ram_pair_gap     0.864

# the four line-buffer banks stand as two facing pairs in the west half, above
# a band that keeps the pix_ and row_ port registers next to their pins
set lb_pair_channel 10.8
set lb_pair_gap     1.728
set lb_band         6.48

# keep-outs
# rows stop 1.08 um from a macro and core straps 0.54 um, so the last rail
# beside a macro still meets an M5 strap
set halo_rows 1.08
set halo_grid 0.54
set channel_density 50

# taps
# signoff wants every cell within 30 um of a tap along its wells, and taps
# every 25 um leave at most 12.5 um
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
# pins sit on M3 on the south (spine) edge, west to east in the order in
# which data passes the slice, since M5 carries the straps. The clock pin sits
# at the middle of the edge, the same place on all eight slices.
set pin_layer M3
set pin_pitch 0.432
set group_gap 1.728
set clock_pin clk
set pins_west {
  {scan_in}
  {pix_valid pix_ready pix_wide pix_slot pix_col pix_data}
  {row_valid row_first row_slots row_count row_taken row_done hold flush idle}
  {rst_n}
}
set pins_east {
  {scan_en}
  {cfg_valid cfg_sel cfg_addr cfg_data}
  {bist_start bist_done bist_fail}
  {quad_free quad_valid quad_sof quad_eol quad_data}
  {scan_out}
}

# power grid
# the slice may lose 0.8% of 0.63 V (5 mV) below its M6 pins. Most of the
# drop lies in the M1 and M2 rails and their single-cut vias up to M5, so the
# M5 pitch decides it, and M6 every 2.7 um in place of 5.4 um gained 0.1%.
# At the placed slice's estimate (0.12 W, default switching, SRAMs clocked
# every cycle) the worst cell lost 7.5% with M5 every 5.4 um, 3.7% every
# 2.7 um and 2.1% every 1.35 um, all under 0.5% on average. M5 every 2.7 um
# takes 12% of the M5 tracks and M6 every 5.4 um 9% of M6, which leaves the
# coefficient fan-out from the RAMs to the multipliers its tracks. The share
# is judged again at the workload's power. Over the macros, M5 every 2.16 um
# gives even a line buffer (8.36 um) two straps of each net across its M4
# rails.
set pdn_m5_pitch 2.7
set pdn_m6_pitch 5.4
set pdn_macro_m5_pitch 2.16

# scan
set scan_exclude {}
set scan_chains {{scan_in scan_out}}
set scan_columns 16
set scan_enable_fanout 32

# placement
set place_density 0.60

# lane channels
# each filter RAM's clock gate sits beside its clock pin, at the far end of
# the pin edge from the logic, so that the gated clock is not carried 42 um
# up the channel. The lane mux takes the channel's read-data end.
set filter_ram_pattern {^u_coef_g([01])_l([0-2])\.u_ram$}
set clock_gate_master ICG*
set lane_mux_pattern u_coef_fetch.*
set lane_mux_min_cells 40

# port buffers
set port_buffer BUFx4_ASAP7_75t_R
set scan_enable scan_en

# clock tree
# the slice may spend 250 ps of insertion at SS and a 40 ps share of the
# block's 100 ps skew. LVT buffers keep the tree near 200 ps.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_skew 40

# repair after the tree
# repair sizes every cell for area down to its setup margin, so the margin
# keeps 2% of the period for extraction and the top's flat timing. Hold read
# flat at the top can come out a few ps worse than in the block, which the
# hold margin leaves room for.
set repair_corners {SS FF}
# scan enable tree, repaired before or after timing repair
set scan_enable_repair after_timing
set setup_margin 20
set hold_margin 10

# detailed route
# half width of the M5 strip kept clear over each macro pin edge
set pin_edge_strip 0.1

# fill
# each threshold takes fillers of its own implant, which the names end in
set fill_cells {FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}

# spare cells
# a group holds the gates that common fixes are built from and buffers for
# hold fixes. The kit has no mux, so a mux is an AO22 with an inverter. A
# spare flop is left out, because the timer counts a flop with a tied clock
# as unclocked, which fails the constraint checks. 40 groups take about 1.5%
# of the cell area. Most of them sit at the
# port registers, the configuration registers, the hash and the adder tree.
set spare_cells {INVx2 INVx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 BUFx2 BUFx2 BUFx2 BUFx2 BUFx4}
set spare_focus {
  *              16
  ports          10
  u_cfg_regs.*    6
  u_eigen_hash.*  4
  u_mac_tree.*    4
}
