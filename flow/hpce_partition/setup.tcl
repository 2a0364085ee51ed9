# floorplan
# The first placement held 12,420 um2 of cells, scan flops and repair buffers included, beside
# 11,400 um2 of SRAMs and taps. At 62% that asks for 38,420 um2 of core, laid out at the plan's
# aspect ratio of 1.37 in whole sites and rows.
set core_width 229.5
set core_height 167.67
set core_margin 1.08
set utilization_target 62.0

set signal_layers M2-M6
set clock_layers M4-M6

set sram_master fakeram_256x128
set sram_halo 2.0
set sram_gap 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# bank and triangle of an SRAM, from its instance name
set sram_pattern {g_bank\[(\d)\]\.g_triangle\[(\d)\]}

# spare cells (specification, section Spare cells)
# Islands of spare cells, placed and fixed with the floorplan, keep every point of the rows within
# 40 um of an island; the placer aims at 37 um, which leaves 3 um for an island's own extent. An
# island's tie-low cells tie every gate input and flop data input, 20 pins a tie cell.
set spare_radius 40.0
set spare_design_radius 37.0
set spare_tie_fanout 20
# A spare flop stays where at least 8 working flops lie within 20 um once they are placed, so that the
# chains reach it without moving flops far or breaking the hop limit.
set spare_flop_reach 20.0
set spare_flop_neighbours 8
# 16 islands of 48 cells come to about 1% of the partition's cells.
set spare_island_rows 4
set spare_mix {
  inv INVx2_ASAP7_75t_R 6  nand2 NAND2x1_ASAP7_75t_R 6  nor2 NOR2x1_ASAP7_75t_R 5
  aoi21 AOI21x1_ASAP7_75t_R 3  oai21 OAI21x1_ASAP7_75t_R 3  xor2 XOR2x1_ASAP7_75t_R 5
  mux2 AO22x1_ASAP7_75t_R 5  buf BUFx4_ASAP7_75t_R 3  sdff SDFHx1_ASAP7_75t_R 5  tiehi TIEHIx1_ASAP7_75t_R 1
}

# placement and scan
set clock_ports {clk}
set port_buffer_cell BUFx4_ASAP7_75t_R
set place_density 0.70
set scan_chain_count 16
set scan_chain_offset 0
set scan_plain_patterns {}
set scan_bin 5.0
# Gaps between groups of flops wider than 10 um get a row of flops 7 um apart, so that an order out
# and back across them keeps its hops near 14 um, within the 25 um limit with room for legalization.
set scan_gap 10.0
set scan_gap_spacing 7.0
# The partition's flops move little after placement (longest hop 13.3 um on the final layout without a
# stitch after the tree).
set scan_restitch_after_tree 0
set scan_clock_roots {}

# timing
# Setup is repaired to a 10 ps margin. At none, the layout with the spare islands met its own timing by
# 2.4 ps, on a lane path whose capture clock arrived 36 ps early.
set setup_margin 10
# The first mode is the mission mode, whose constraints the flow reads at every stage. Shift is
# timed beside it from the clock tree on, for hold. Capture, memory test and JTAG run on the
# mission mode's clocks and budgets and are left to sign-off, where each mode has a session of its
# own: read into one session, their budgets would count from another mode's clock arrivals.
set timing_modes {func shift}

# Slew is repaired to 10% inside the limits, since extraction at sign-off reads long wires over
# the partitions slower than the estimates do.
set slew_margin 10

# clock tree
# The clock is routed on M5 and M6. The platform's clock wire value (51 ohm/um) comes from a
# thinner layer and overstates the insertion delay, so the clock is estimated on M5 (19 ohm/um).
set clock_wire_layer M5
set clock_root_cell BUFx16f_ASAP7_75t_SL
# Clock buffers are SLVT, freed from the bar on SLVT for the tree alone. The tree is a few hundred
# cells, and SLVT takes about 15% off its insertion delay, which the top's registers wait for too.
set clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30

# Leaves aim at 55 ps at the slow corner, about 40 ps at the typical one against its limit of 60.
# From the default of 37.5 ps this takes two levels out of the tree and about 18 ps of insertion
# delay, which the top's registers would otherwise wait for too.
set clock_max_slew 55

# Hold is repaired to 10 ps, which covers what the partition loses in flat timing at the top.
set hold_margin 10

# The kit's delay cells give a hold buffer about twice the delay for its area. The platform bars
# them with the other thin cells, and they are freed for hold repair alone: other repairs sized
# untimed buffers, such as the scan_en tree's, down to them and broke the slew limit.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing and fill
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
