# outline
# the placed slice abstract is 141.102 x 122.580 um. Four across with 10 um
# channels and 5 um margins give 604.408 um, put on the site grid, and the
# 2:1 die is half that high. Two rows beside a 40 um spine take 285.160 um,
# so the rows stand centred with about 8.6 um to the north and south edges.
set slice_width  141.102
set slice_height 122.580
set channel 10.0
set margin  5.0
set spine   40.0
set die_width  604.422
set die_height 302.400
set core_margin 0.54
set channel_limit 12.0

# routing
set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7

# slices
# stripe s sits in column s div 2, the upper row for even s. The lower row is
# mirrored about the x axis, so the ports of all eight face the spine.
set macro_orients {R0 MX}
set slice_grid_x 0.108
set slice_grid_y 0.27

# keep-outs
set halo_rows 1.08
set halo_grid 0.54

# taps
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
# clock, reset, input stream and test enter on M4 on the west edge, and the
# output stream leaves on the east edge, all within the spine band. The
# clock pin sits at the middle of the spine.
set pin_layer M4
set pin_pitch_west 0.576
set pin_pitch_east 0.432
set group_gap 1.152
set clock_pin clk
set pins_west_above {
  {rst_n}
  {in_valid in_ready in_type in_data}
}
set pins_west_below {
  {tck tms tdi tdo trst_n}
  {test_mode scan_en}
  {scan_in scan_out}
}
set pins_east {
  {out_valid out_ready out_sof out_eol out_data}
}

# power grid
# the spine takes the slice's M1 to M6 grid. The top may lose 1.6% (10 mV)
# from the bumps to the slice pins. M9 has about 0.4 ohm a square, so the
# spread from each bump dominates: with 1.6 um M8 and M9 straps every 25 um
# the estimate (0.11 W a slice) lost 4.3% on average and 11% at worst, and
# every 6.25 um it lost 0.7% and 2.9%. M8 and M9 carry power alone, so they
# take the dense pitch. M7 every 10.8 um takes 10% of the M7 tracks that the
# spine routes need; every 5.4 um it gained only 0.6% at worst.
set pdn_m5_pitch 2.7
set pdn_m6_pitch 5.4
set pdn_m7_pitch 10.8
set pdn_m8_pitch 6.25
set pdn_m9_pitch 6.25

# bumps
set bump_pitch 50.0
set bump_pad 16.0

# scan
# the TAP and the synchronizers stay off the chains. Chain n takes a segment
# of spine flops, nearest in x to its slice, then runs through u_slice n.
set scan_exclude {u_tap.* *_sync.* *.u_sync_reset.*}
set scan_chains {}
for {set n 0} {$n < 8} {incr n} {
  lappend scan_chains [list "scan_in\[$n\]" "u_slice$n/scan_in"]
}
set scan_columns 4
set scan_enable_fanout 32

# placement
set place_density 0.60

# spine guides
# a unit named here is held to a box of the spine band: x from and to, and
# the inset from both slice edges, in um. The placer keeps other cells out of
# a box. Every box tried cost more than it gained (runs r15 and r17), so the
# list is empty.
set spine_guides {}

# port buffers
set port_buffer BUFx4_ASAP7_75t_R
set scan_enable scan_en

# port registers
# the timing summary takes the spread of the registers behind these inputs,
# and the functional constraints name them only by group
set inputs {in_valid in_type* in_data* out_ready scan_in*}

# clock tree
# the trunk runs from the clock mux along the middle of the spine to the
# centre of the slice columns, and the H-tree halves it down to a leaf buffer
# for each slice clock pin, so every slice pin is about 550 um of wire from the
# mux. In the placement estimate at SS a BUFx12f stage with 150 um of wire
# costs about 60 ps, and shorter stages cost more a micron, which puts the
# slice pins near 292 ps against the 300 ps budget. A slice adds about 130 to
# 165 ps inside at the slew of the leaves (its view's clock tree paths at SS),
# so every register stays within 600 ps. The spine flops of each half hang
# from the H-tree's first split on the builder's own trees. The slices keep
# 40 ps of the block's 100 ps skew, which leaves the top the same again.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_skew 40
set cts_trunk_budget 300
set cts_insertion_budget 600
set cts_flat_skew_budget 100

# trunk and h-tree
set cts_trunk_buffer BUFx12f_ASAP7_75t_L
set cts_trunk_spacing 160
set cts_htree_buffer BUFx12f_ASAP7_75t_L

# spine taps
# the input buffer is a BUFx8, with a third of a BUFx12f's input capacitance
set cts_spine_input_buffer BUFx8_ASAP7_75t_L
set cts_spine_buffer BUFx12f_ASAP7_75t_L

# repair after the tree
set repair_corners {SS FF}
# scan enable tree, repaired before or after timing repair
set scan_enable_repair after_timing
set setup_margin 20
set hold_margin 10

# fill
set fill_cells {FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}

# spare cells
# groups as in the slice, spread over the spine and the channels, with more
# beside each unit of the spine, and most at the packer, which holds half of
# the top's cells
set spare_cells {INVx2 INVx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 BUFx2 BUFx2 BUFx2 BUFx2 BUFx4}
set spare_focus {
  *                  16
  u_out_pack.*        8
  u_stripe_router.*   4
  u_cfg_bcast.*       4
  u_row_seq.*         3
  u_pkt_decode.*      3
  u_in_stage.*        3
  u_clk_rst.*         2
  u_tap.*             2
}
