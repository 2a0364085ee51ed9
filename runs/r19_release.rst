R19: release build, the line outputs' transition limit, and both levels signed off
==================================================================================

Build
-----

A clean clone of commit 58224ee, beside the project's other checkouts, was built from an empty build folder
with ``make signoff SIGNOFF_FLAGS=--record``. Both levels reached GDS with the figures of R17 and R18
(partition final WNS +30.6 ps, hold +13.4 ps; top final WNS +2.8 ps, hold +12.6 ps), and their DEFs have the
same checksums as those of a second build of the same commit in another folder.

Partition sign-off
------------------

The partition's whole run gave SIGNOFF PASS in 1,535 s and was recorded; its figures in ``signoff.csv`` are
those of R17 to the last digit (setup +38.7 ps, hold +6.8 ps, 110.2 mW, IR drop 0.342%):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 718 s
   PASS  drc          3 of 3 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 1535 s
   SIGNOFF PASS hpce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flat timing: the line outputs
-----------------------------

The top's whole run then started on the same build. While it ran, flat timing of the top with its four
partitions (the project's own check, both final netlists with the extracted parasitics of each copy) missed
setup at SS again, by 3.4 ps on the R18 layout:

.. code-block:: text

   MISS hpce func ss setup wns -3.4 ps, tns -7.1 ps
   line_data[214]  -3.4   line_data[66]  -2.9   line_data[213]  -0.9

Each of the worst line paths ended in a ``BUFx2`` port buffer, which gives the 10 fF port load a transition
of 65 to 93 ps at SS (83.8 ps on ``line_data[214]``); the flow had put the smallest buffer on every port,
and its repair had no reason to change it, since the top's own constraints, with the partitions as
abstracts, leave the line outputs about 64 ps more than the flat analysis does (R17, section Flat timing). In a
timing session on the same netlists, a ``BUFx4`` in place of that one buffer took 7.6 ps off the path at SS
and 0.3 ps at FF, where the line outputs' hold slack in the flat analysis was 55 ps or more. The port
transition is the cause that the flow can act on, so the top's constraints now hold the line outputs to a
60 ps transition at their load (commit d2a96ad), and the flow sizes their buffers for it.

A trial build of the top with that constraint (the partition unchanged) gave:

.. csv-table::
   :header: figure, R18 layout, trial, limit

   flow final WNS / hold, +2.8 ps / +12.6 ps, +7.6 ps / +11.9 ps, 0
   "flat timing, SS setup (func, capture, mbist, jtag)", -3.4 ps, +6.3 ps, 0
   "flat timing, FF hold (every mode)", +12.6 ps, +11.9 ps, 0
   clk insertion delay, 547.0 ps, 560.2 ps, 645 ps
   axi_clk insertion delay, 638.9 ps, 640.6 ps, 765 ps
   skew across partitions, 46.7 ps, 49.0 ps, 120 ps
   top hold buffers (every delay cell), 6.00%, 5.38%, 7%
   "top scan hops over 25 um, longest", "16, 217.8 um", "10, 246.2 um", 25 um
   top cell area, "2,502 um2", "2,555 um2",

Sign-off's slack, electrical, clocks, constrained and sdc checks passed on the trial layout
(``--only sdc,electrical,slack,clocks,constrained``: setup +19.0 ps, hold +11.1 ps). The top's whole run on
the R18 layout was stopped after about 40 minutes, when it had passed lock, size, structure, design, equiv, rtl,
coverage, bench, placement, gatesim, grid and mutants, and the constraint was committed.

Top sign-off
------------

The clone was brought to commit d2a96ad, and ``make gds views`` rebuilt the top alone (the partition's
stages, GDS and views were all up to date); the top's DEF has the trial's checksum. The top's whole run was
then started with ``--record``.

It gave SIGNOFF PASS in 5,459 s and was recorded:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  slack        114 of 114 items passed, 3856 s
   PASS  electrical   31 of 31 items passed, 3856 s
   PASS  power        4 of 4 items passed, 3954 s
   PASS  drc          3 of 3 items passed, 4510 s
   PASS  ir           2 of 2 items passed, 5459 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hpce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. csv-table::
   :header: figure, partition, top, limit

   setup slack (every mode and corner), +38.7 ps, +19.0 ps, 0
   hold slack (every mode and corner), +6.8 ps, +11.1 ps, 0
   IR drop, 0.342% (2.16 mV), "1.12% (7.03 mV, VSS); 1.04% (6.56 mV, VDD)", 0.5% and 1.9%
   power at SS (workload), 110.2 mW, 496.8 mW,
   DRC, pass, pass (no marker outside the classes that stock blocks break too; no M9 marker), 
   mutants caught, 27 of 30, "26 of 30 (control 16 of 20)", 26 of 30
   die area, "39,342.8 um2", "234,369.4 um2", "39,343 and 234,370 um2"
   placed cells, "73,949", "17,159 (272,680 with the partitions)",
   "bench: frame period, latency, BIST", , "511, 1,796 (2,266 worst), 3,981 cycles", "511, 2,300, 20,000"

This is the first sign-off of the top with its M9 straps in pairs of 2 um (R18): DRC passes with no M9
marker in the 480 of the die's 2,400 windows that the deck ran on, and the IR drop, 7.03 mV, stands against the 6.0 mV that the derivation in the specification (section
Power grid) gives for the top's grid. The mutant item passes with the bench of commit 58224ee (26 of 30). The
goals item lists all four goals with their figures. The sign-off output of both runs is kept in
``signoff_hpce_partition.txt`` and ``signoff_hpce.txt``, and the figures in ``signoff.csv``.

Own checks
----------

The project's own checks ran on the same layouts (``make -k checks check-clocks-hpce_partition
check-clocks-hpce check-bist-netlist-hpce CHECK_STAGE=6_final``, 7 minutes):

.. csv-table::
   :header: check, partition, top, limit

   "flat timing, SS setup, every mode", +30.6 ps, +6.3 ps, 0
   "flat timing, FF hold, every mode", +7.5 ps, +11.9 ps, 0
   insertion delay of clk, 231.2 ps, 560.2 ps, 645 ps
   insertion delay of axi_clk, , 640.6 ps, 765 ps
   skew within a partition / across, 35.2 ps, 35.4 ps / 49.0 ps, 60 ps / 120 ps
   hold buffers and delay cells (share of cell area), 1.45%, 5.38%, 7%
   SLVT share of cells, 0.7%, 0.1%, 25%
   partition utilization (cells and SRAMs over the core), 62.8%, , 62% +- 2
   plain channel, , 11.99 um, 12 um
   chain lengths (worst off the group's mean), "16 chains of 1,122 and 1,123 (0.08%)", "8 chains of 452 and 453 (0.14%)", 2%
   "scan hops over 25 um, longest", "3, 42.5 um", "10, 246.2 um", 25 um
   scan shift on the final netlists, "16 chains, 0 mismatches", "72 chains, 0 mismatches; capture 0 mismatches",
   four-state reset on the final netlists, "56 cycles, 0 unknown", "296 cycles, 0 unknown", 0
   memory BIST through the TAP on the final netlists, , "3,981 cycles", "20,000"

The scan hops miss at both levels. The chain check now prints every chain's length and longest hop, and
each hop over the limit with its two flops:

.. code-block:: text

   partition
   long hop 42.5 um in chain 0: in_data_q[51] to g_lane[3].u_lane.g_rows[1].g_row[28].value[8]
   long hop 40.7 um in chain 3: g_bank[3].u_arbiter.writeback_data_q[55] to g_bank[2].g_triangle[1].u_sram.rdata[90]
   long hop 41.1 um in chain 15: g_bank[1].g_triangle[0].u_sram.rdata[114] to g_bank[0].g_triangle[1].u_sram.rdata[107]
   top
   long hop 29.3 um in chain 64: u_axi_regs.r_data[7] to u_axi_regs.ar_word[4]
   long hop 26.3 um in chain 65: u_distributor.east_data[3] to u_distributor.west_data[66]
   long hop 27.4 um in chain 68: u_distributor.bus_data[141] to u_distributor.west_data[70]
   long hop 246.2 um in chain 69: u_distributor.west_data[124] to u_output_sequencer.west_data[117]
   long hop 32.5 um in chain 69: u_output_sequencer.west_data[162] to u_output_sequencer.west_data[244]
   long hop 35.5 um in chain 69: u_output_sequencer.merge_first to u_output_sequencer.east_data[4]
   long hop 45.2 um in chain 70: u_output_sequencer.line_data[115] to u_output_sequencer.merge_data[205]
   long hop 29.2 um in chain 71: u_output_sequencer.merge_data[245] to u_output_sequencer.line_data[180]
   long hop 32.4 um in chain 71: u_output_sequencer.line_valid to u_output_sequencer.line_data[179]
   long hop 78.1 um in chain 71: u_output_sequencer.west_data[137] to u_output_sequencer.start_seq[3]

In the partition the nearest-neighbour order runs into a dead end three times and jumps back (R17). At the
top the registers stand in islands along the strips and the spine; chain 69 must leave the distributor's
group for the sequencer's, and the other long hops lie inside those two groups, whose registers the placer
spread along the east strip and the spine. Neither was changed in this run: a fix needs the chains assigned
to regions before ordering and, at the top, the units' registers kept in compact groups, which changes the
placement of both levels.
