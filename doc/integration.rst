===========================
Zafran-HPCE integration
===========================

``hpce`` is a hard block that encodes one 400G port, so a chip with four ports places it four times. It takes
payload from the framer on its west edge and sends frames to the transmit DSP on its east edge. The block
holds four copies of the partition ``hpce_partition`` and 36 SRAMs, and its layout uses every metal layer
from M1 to M9 over its whole outline. Its ports, registers, TAP and resets are specified in the interface
specification, and its clocks and modes in the specification, section Clocks, resets and modes.

Outline and pins
================

The outline is 592.92 x 395.28 um (0.2344 mm2), in the 1.5:1 ratio of its slot beside the framer. The
standard-cell rows stop 1.08 um inside the outline, and every pin sits on the outline. Positions below are pin
origins in the block's own orientation (R0), measured from its southwest corner, as the final layout places
them. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - edge
     - ports, in order along the edge
     - layers
     - span (um)
   * - west
     - ``client_data[0]`` to ``client_data[255]`` from the south, then ``client_valid``, ``client_last`` and
       ``client_ready``
     - M4 and M6, alternating
     - y = 21.8 to 391.5
   * - east
     - ``line_data[0]`` to ``line_data[255]`` from the south, then ``line_valid``, ``line_first`` and
       ``line_last``
     - M4 and M6, alternating
     - y = 120.6 to 280.0, centred on the spine
   * - south
     - ``clk``
     - M5
     - x = 5.1
   * - south
     - ``scan_en``, ``tck``, ``tdi``, ``tdo``, ``tms``, ``trst_n``
     - M7
     - x = 81.7 to 94.2
   * - south
     - ``scan_in`` and ``scan_out`` in pairs, channels 0 to 15 and then 32 to 47, below the west partitions
     - M7
     - x = 96.7 to 252.9
   * - south
     - ``axi_aclk``, ``axi_aresetn``, ``rst_n`` and the ``s_axi_*`` ports, below the channel between the
       partition columns
     - M7
     - x = 256.7 to 375.6
   * - south
     - ``scan_in`` and ``scan_out`` in pairs, channels 16 to 31, 48 to 63 and 64 to 71, below the east
       partitions
     - M7
     - x = 379.2 to 550.6

The reset ports sit with the AXI pins because the AXI ready outputs are gated by the reset ports without a
register, and those paths from pin to pin have 640 ps.

Routing layers and keep-outs
============================

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - supply layers
   * - top
     - M2 to M7
     - M4 to M7
     - M1, M2, M5, M6, M7, M8, M9
   * - partition
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6

Over a partition the top routes on M7 alone, and M8 and M9 carry only the supply mesh. The chip therefore
places no cell inside the outline and routes no wire across it on any layer from M1 to M9. Each pin is
reached from outside the outline on its own layer. Every bump over the block is one of its supply bumps, so
no chip signal bump may fall inside the outline.

Clock
=====

``clk`` enters at (5.1, 0) on M5, at the southwest corner, where the line PLL's clock arrives. A trunk runs
north through the west strip and east along the spine to a root at the centre of the block, which feeds the
four partitions and the top's registers in balanced branches. The AXI clock is divided by two from ``clk``
next to the root and leaves the block on ``axi_aclk``, which is the clock that the chip's AXI master must use.
``tck`` has a tree of its own and is asynchronous to both.

Every port budget counts from the mean arrival of its clock at the block's registers, not from the ``clk``
pin. The chip must balance its tree so that ``clk`` reaches the block's registers at the same time as the
registers of the framer and the DSP on the other side of each port. The block's insertion delay from its pin
is at most 645 ps to the core registers and 765 ps to the registers of the divided clock, which matches the
DSP, so the chip adds any difference ahead of the pin. Any offset that remains between a neighbour's
arrival and the block's mean arrival comes out of that port's budget. Skew is held to 60 ps within a
partition and 120 ps across partitions. The measured values are in the table of figures at the end.

Power
=====

The block has one supply, VDD and VSS, with no power switch and no level shifter. Setup is signed off at SS
(0.63 V, 100 C), and hold at SS, TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

Supply enters from bumps at a 50 um pitch that sit on the block's M9 straps. Each bump's pad must cover
its pair of 2 um straps (7 um across) over at least 16 um of their length, centred on the positions below,
because sign-off feeds the grid at 30 points spread over that pad (three across each strap, five along it). The chip's bump array must
land on these positions once the block is placed. Coordinates are in um from the block's southwest corner, for i = 0 to 11 and j = 0 to 7.

.. list-table::
   :header-rows: 1

   * - net
     - bump x (um)
     - bump y (um)
     - bumps
   * - VDD
     - 38.08 + 50 i
     - 25 + 50 j
     - 96
   * - VSS
     - 13.08 + 50 i
     - 25 + 50 j
     - 96

The grid of the top is built as follows. Each partition has the same rails and M5 and M6 straps inside its
own outline, and its M6 straps are its supply pins, on which the top's M7 straps land.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M1, M2
     - along the rows
     - 0.018 um rails on every row
   * - M5
     - vertical
     - 0.12 um, one VDD and one VSS strap every 2.16 um
   * - M6
     - horizontal
     - 0.288 um, one pair every 4.32 um
   * - M7
     - vertical
     - 0.544 um, one pair every 5.4 um over the whole core, landing on the partitions' M6
   * - M8
     - horizontal
     - 2 um, one pair every 6.25 um, from x = 2.8 to 592.0
   * - M9
     - vertical
     - pairs of 2 um straps 3 um apart, one pair under each bump column, VDD and VSS pairs alternating
       every 25 um, 48 straps from y = 1.07 to 394.21

The static IR-drop limit is 3% per rail at 1.25 times peak power, which is 2.4% at the workload's power.
It is shared as 1.9% for the top and 0.5% for the partition, because the drops of the two levels add. Peak
power counts each SRAM at 5 mW, a figure set for the block rather than taken from the SRAM's views, so every
power and drop figure of the block is an estimate.

Port timing
===========

Each budget in the table is the part of the period that is used outside the block: the input delay of an
input, and the time before the capturing edge that an output must leave free. Hold is checked with no time
outside the block (a minimum delay of 0) at every port in every mode. Inputs are timed as driven by a
``BUFx4_ASAP7_75t_R`` and outputs with a load of 10 fF. The line outputs are also held to a 60 ps
transition at that load, so that their port buffers are sized for it. Setup uncertainty is 20 ps and hold uncertainty
8 ps, with 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ports
     - func, capture, mbist and jtag
     - shift
   * - ``clk``
     - period 640 ps
     - period 10 ns
   * - ``client_valid``, ``client_last``, ``client_data``, ``client_ready``
     - 225 ps on ``clk``
     - 4 ns on ``clk``
   * - ``line_valid``, ``line_first``, ``line_last``, ``line_data``
     - 290 ps on ``clk``
     - 4 ns on ``clk``
   * - ``s_axi_*``
     - 640 ps on the AXI clock (period 1,280 ps)
     - 4 ns on ``clk``, which ``axi_aclk`` then carries
   * - ``tms``, ``tdi``, ``tdo``
     - 8 ns on ``tck`` (period 20 ns)
     - 8 ns on ``tck``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - held still by the tester, so only hold is checked
     - 4 ns on ``clk``
   * - ``rst_n``, ``axi_aresetn``
     - at most 1,280 ps from the pin, which leaves 640 ps from pin to pin to the AXI outputs
     - at most 10 ns
   * - ``trst_n``
     - at most 10 ns
     - at most 10 ns

The modes are set by ``test_mode``, ``scan_en`` and the BIST mode, as the specification gives in section
Clocks, resets and modes. The TAP crossings into and out of ``clk`` are synchronized and bound to
640 ps, and need nothing from the chip.

Resets
======

``rst_n`` and ``axi_aresetn`` are asserted asynchronously and released through a two-stage synchronizer in
their own domain, so the chip can drive them from any glitch-free source. ``trst_n`` has no synchronizer. The
TAP follows ``tms`` from the first rising edge of ``tck`` after ``trst_n`` rises, and ``tms`` must be 1 while
``trst_n`` rises. What each reset clears is given in the interface specification, section Resets. At power-up the chip must do the following:

1. Run ``clk``, and hold ``rst_n`` and ``axi_aresetn`` low together for at least four ``clk`` cycles. This
   resets the clock divider through its own power-on synchronizer. ``axi_aclk`` stays low while both resets
   are low and runs once either is released.
2. Reset the TAP, by ``trst_n`` low or by five ``tck`` cycles with ``tms`` high.
3. Release the three resets in any order. ``client_ready`` rises once the core has left reset, and the first
   client beat after that starts a new frame.

Later, each reset can be asserted alone at any time. ``axi_aclk`` keeps full phases through either core or
AXI reset alone.

While ``test_mode`` is 1, ``rst_n`` and ``axi_aresetn`` bypass their synchronizers and reach the registers
directly, so a pulse resets its domain only if it spans a rising edge of that domain's clock, and the tester
holds them high through load, capture and unload. ``trst_n`` clears ``test_mode`` and
must stay high through the whole scan test.

Scan test
=========

Every register of the partitions is on a scan chain. At the top, the TAP's registers, the divide-by-two
register and the synchronizers of the resets, of ``test_mode`` and of the BIST request are left off the
chains, 79 flops in all. The 72 chains match the tester's 72 channels, and a chain's ``scan_in`` and
``scan_out`` carry the same channel number.

.. list-table::
   :header-rows: 1

   * - channels
     - chains
   * - 16p to 16p + 15
     - chains 0 to 15 of partition p (``u_partition0`` to ``u_partition3``)
   * - 64 to 71
     - the top's 8 chains

Each chain is within 2% of the mean length of its group. A load takes as many shift cycles as the longest
chain has flops, which is about 11 us at the shift period. Some channels return the complement of their
input. The layout of each level writes a chain report (``reports/scan_chains.txt`` in the level's build
folder) that lists each chain's flops in shift order from ``scan_in`` with its length and lockup latches, and
``make check-chains-hpce CHECK_STAGE=6_final`` writes the length and polarity of each channel as traced in
the final layout.

The tester runs a pattern as follows:

1. Reset the block as at power-up, with ``clk`` running, and keep the resets high from then on.
2. Set ``test_mode`` through the TAP: load the instruction SCAN_MODE (0b1001) and shift a 1 into its 1-bit
   register. The register captures its current value, and STATUS bit 3 shows ``test_mode`` once it has
   reached ``clk``.
3. Stop ``clk`` low and raise ``scan_en``. ``scan_en`` changes only while ``clk`` is stopped low.
4. Shift at a period of 10 ns with a 50% duty cycle. ``scan_in`` may settle up to 4 ns after the rising edge
   of ``clk``. Every chain ends in a lockup latch that is open while ``clk`` is low, so ``scan_out`` changes
   after the falling edge and is valid 4 ns before the next rising edge, where the tester strobes it.
5. Stop ``clk`` low, lower ``scan_en``, and give the capture pulses at 640 ps. The AXI domain then runs on
   the divided clock at 1,280 ps. Its divider is held cleared while ``scan_en`` is 1, so the first capture
   pulse gives it a known edge.
6. Stop ``clk`` low, raise ``scan_en``, and unload while the next pattern loads.

The chains are sized for a tester with 72 channels.

Memory BIST
===========

Memory BIST runs March C- on all 36 SRAMs at once. It is started only through the TAP, runs on ``clk`` at
speed with ``rst_n`` high, and can be requested during traffic. The client is then stopped at the next
frame boundary and the block drains before the run takes the SRAMs (interface specification, section BIST
run). The tester or the chip's test controller proceeds as follows:

1. Load the instruction BIST (0b1000).
2. Shift the 40-bit BIST register with bit 0 at 1. The run starts at Update-DR, when the updated bit changes
   from 0 to 1 while no run is in progress. A bit left at 1 by an earlier run must first be written 0.
3. Poll by shifting the register again with bit 0 at 1. It captures busy in bit 0, done in bit 1 and pass in
   bit 2, and the fail bit of SRAM n in bit 4 + n. Pass and the fail bits read 0 until done is 1. ``tck``
   can be stopped between the request and the polls for any time.

The same result can be read over AXI in STATUS, BIST_FAIL_LO, BIST_FAIL_HI and BIST_CYCLES. SRAM numbers are
given in the interface specification, section Registers. ``trst_n`` does not stop a run, and ``rst_n`` aborts
it and clears its result.

An idle block completes a run in about 1.7 us (interface specification, section BIST run), and a run must end
within 20,000 cycles (12.8 us) of its request. ``make check-bist-netlist-hpce`` requests a run in mid-traffic,
with the client at full rate, in a simulation of the final netlists of the top and of the partition. The
simulation runs without delays, and the margin of the SRAM paths at 640 ps in memory test rests on the SRAM's
typical-only timing view, so it is an estimate.

The TAP drives ``tdo`` low outside the Shift states instead of releasing it, and changes it on the falling
edge of ``tck``, so ``tdo`` cannot share a wire with the outputs of other TAPs. The IDCODE's manufacturer
field reads 0 in the hardened block.

Metal-only changes
==================

The IDCODE version of releases 2.0 to 2.2 is 3 (0x34850001). Its four bits come from revision cells at the top, a
tie-high and a tie-low cell for each bit B, ``u_tap.u_revision.u_bitB_high`` (TIEHIx1) and
``u_tap.u_revision.u_bitB_low`` (TIELOx1), which stand side by side next to the TAP's data register. Bits 0
and 1 are on their tie-high cells and bits 2 and 3 on their tie-low cells, and the unused cell of each pair
has its output open. A later revision of the metal layers sets the version by moving a bit's net to the
other cell of its pair.

Both levels carry spare cells for such revisions, in islands named ``spare_iNN_*`` that are fixed in the
rows: 16 islands of 46 cells in each partition and 34 islands at the top, so that any point of a level's
rows lies within 40 um of one (specification, section Spare cells). Spare gate inputs are tied low, spare
flop data inputs high, and gate outputs are open. Spare flops are on the scan chains and clock trees of
their level. Chip-level steps must keep these cells, their tie nets and the revision cells as they are,
and must not remove them as unloaded logic.

Figures
=======

The figures below were measured on the layouts and netlists of release 2.2, by the run named (R27). Each is
measured again on the release build.

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - figure
     - limit
     - measured
     - run
   * - insertion delay, ``clk``
     - 645 ps
     - 552.8 ps
     - R27 layout, flat timing
   * - insertion delay, AXI clock
     - 765 ps
     - 689.4 ps
     - R27 layout, flat timing
   * - skew within a partition
     - 60 ps
     - 27.7 ps
     - R27 layout
   * - skew across partitions
     - 120 ps
     - 39.0 ps
     - R27 layout, flat timing
   * - static IR drop of the top (estimate)
     - 1.9%
     - 1.12% (7.07 mV, VSS); 1.03% (6.49 mV, VDD)
     - R27 sign-off
   * - static IR drop of the partition (estimate)
     - 0.5%
     - 0.285% (1.79 mV)
     - R27 sign-off
   * - partition chain length
     - 2% from the mean
     - 1,127 and 1,128 flops
     - R27 layout
   * - top chain length
     - 2% from the mean
     - 460 flops each
     - R27 layout
   * - channels whose ``scan_out`` is inverted
     -
     - as the hand-off's scan chain description gives
     - each build
   * - BIST cycles in mid-traffic, final netlists
     - 20,000
     - 3,981
     - R27 netlists
