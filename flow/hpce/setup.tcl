# The outline is 1.5:1 around four partitions in two rows, a spine between the rows, a plain
# channel between the columns, a west strip for the client FIFO and an east strip for the line.
set aspect_ratio 1.5
set core_margin 1.08
set spine_height 48.06
set south_corridor 5.4
set channel_width 11.88
set east_share 0.33

set signal_layers M2-M7
set clock_layers M4-M7

set partition_master hpce_partition
set sram_master fakeram_256x128
set sram_halo 2.0
set partition_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set bump_pitch 50.0

# The grid is derived in the specification, section Power grid, from the workload's current at SS
# (4.4 A/mm2 over a partition, 11 mA a bump). Eight M8 straps of each net to a bump pitch, at the
# widest that M8 takes, keep the drop along M8 between M9 straps near 1.7 mV, and M7 straps every
# 5.4 um keep it below 0.1 mV between M8 straps. A bump lands with a 16 um pad on a pair of M9 straps,
# each 2 um wide (the widest that the rules allow on M9) and 3 um apart, which leaves about 3 mV along
# M9 to the point midway between bumps.
set m7_pitch 5.4
set m8_pitch [expr {$bump_pitch / 8}]
set m8_width 2.0
set m9_width 2.0
set m9_spacing 3.0
set m9_straps 2
set bump_pad 16.0

# The platform gives M8 and M9 no resistance, which stops any drop analysis of the mesh. These
# are the extraction rules' values, in kilohm per micron.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# the line pins' span on the east edge, centred on the spine
set line_pin_span 160.0

# units held in a box at the middle of the spine
set axi_modules {u_axi_regs u_clock_reset.u_clock_div u_clock_reset.u_clock_mux u_clock_reset.u_axi_reset_sync u_clock_reset.u_axi_port_reset_sync}
set axi_region_width 60.0
set axi_pin_span 120.0

# FIFO bank and half of an SRAM, from its instance name
set sram_pattern {g_bank\[(\d)\]\.g_half\[(\d)\]}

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
# The top's rows are long and narrow (the FIFO column, the spine, the south corridor and the east
# column), so the reach sets the count: about 34 islands, each with one cell of every kind.
set spare_island_rows 2
set spare_mix {
  inv INVx2_ASAP7_75t_R 1  nand2 NAND2x1_ASAP7_75t_R 1  nor2 NOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1  oai21 OAI21x1_ASAP7_75t_R 1  xor2 XOR2x1_ASAP7_75t_R 1
  mux2 AO22x1_ASAP7_75t_R 1  buf BUFx4_ASAP7_75t_R 1  sdff SDFHx1_ASAP7_75t_R 1  tiehi TIEHIx1_ASAP7_75t_R 1
}

# the IDCODE version's revision cells, a pair a bit, kept together beside the TAP's capture logic
set revision_pattern u_tap.u_revision.u_bit*

# placement and scan
set place_density 0.60
set clock_ports {clk tck}
set port_buffer_cell BUFx4_ASAP7_75t_R
set scan_chain_count 8
set scan_chain_offset 64
set scan_plain_patterns {u_tap.* u_sync_test_mode.* u_sync_bist_req.* u_clock_reset.*}
set scan_bin 5.0
# Gaps between groups of flops wider than 10 um get a row of flops 7 um apart, so that an order out
# and back across them keeps its hops near 14 um, within the 25 um limit with room for legalization.
set scan_gap 10.0
set scan_gap_spacing 7.0
# The clock tree moves some line registers by up to 13 um, so the chains are stitched again after it.
set scan_restitch_after_tree 1

# The AXI domain is clocked through the test clock mux, a branch of its own.
set scan_clock_roots {u_clock_reset.u_clock_mux.u_mux}

# timing
# Setup is repaired to a 30 ps margin. At none, the final layout met its own timing by 1.4 ps, and
# flat timing with the partitions' parasitics missed the AXI write data inputs by 2.9 ps. At 10 ps,
# flat timing missed four line outputs by up to 2.0 ps: their budget counts from a drain register in
# a partition, whose clock the partition's view gives 14 ps later than its extracted tree does. At
# 20 ps, flat timing missed client_data[86] by 0.2 ps: the client budgets count from the mean clock
# arrival over every register, which the partitions' registers put 20 ps later than the top's own.
set setup_margin 30
# The first mode is the mission mode, whose constraints the flow reads at every stage. Shift is
# timed beside it from the clock tree on, for hold. Capture, memory test and JTAG run on the
# mission mode's clocks and budgets and are left to sign-off, where each mode has a session of its
# own: read into one session, their budgets would count from another mode's clock arrivals.
set timing_modes {func shift}

# Slew is repaired to 10% inside the limits, since extraction at sign-off reads long wires over
# the partitions slower than the estimates do.
set slew_margin 10

# clock tree
set clock_wire_layer M5
# The trunk and the root are SLVT, which takes about 40 ps off the insertion delay on the way that
# every register shares. The branches stay LVT: in SLVT they arrived unevenly at the fast corner,
# and hold repair took 7.6% of the cell area against 5.1%.
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_step 120.0
set trunk_layers M6-M7
set first_buffer_height 2.0
set clock_max_skew 30
set hold_margin 10

# The kit's delay cells give a hold buffer about twice the delay for its area. The platform bars
# them with the other thin cells, and they are freed for hold repair alone: other repairs sized
# untimed buffers, such as the scan_en tree's, down to them and broke the slew limit.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing and fill
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
