R16: baseline on the R15 layouts
================================

Before any closure work, the whole sign-off of the partition, sign-off's power and IR checks on the top,
and the project's own checks ran on the layouts of R15 (commit 11dfe7f rebuilt on this machine, with the
same figures as R15: partition final WNS +32.6 ps, hold +13.7 ps; top +3.9 ps, +12.4 ps). No whole
sign-off of the top was run on these layouts, because the closure changes below were ready before one could
finish.

Partition sign-off
------------------

The whole run gave SIGNOFF PASS in 52 minutes (29 checks passed, five not applicable).

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 2730 s
   PASS  mutants      2 of 2 items passed, 3098 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hpce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup slack +38.9 ps (func, SS), hold +13.5 ps (FF), power 109.9 mW, IR drop 0.288%
(1.81 mV), utilization 62.98%, die area 39,342.8 um2 against the goal of 39,343.

Top power and IR drop
---------------------

``--only power,ir`` on the top took 27 minutes. The workload draws 495.4 mW at SS, 477.8 mW of it in the
macros (the four partitions at 109.9 mW each and the FIFO's SRAMs).

.. code-block:: text

   pass  drop/VDD: 1.5063 % (at most 1.9), 9.49 mV at u_client_fifo.g_bank[1].g_half[0].u_sram.u_macro (9.44, 156.144)
   fail  drop/VSS: 1.9943 % (at most 1.9), 12.6 mV at u_partition2 (194.31, 92.15)

The R15 grid (M7 every 5.4 um, four M8 straps of 2 um a bump pitch, M9 straps of 6 um) had already taken the
drop from R14's 4.68% and 5.25% to 1.51% and 1.99%. The worst VSS point lies 19 um from the nearest VSS M9
strap and 17 um from the nearest bump row, midway in both directions, so the drop is along M8 and M9. A
hand calculation gives 3.5 mV along M8, 4.6 mV along M9 and about 1 mV in M7 and the vias (9.1 mV); the
remaining 3.5 mV is the crowding of a bump's 11 mA into the single node at the pad's centre, where each bump
was fed. The derivation and the fix are in R17.

Own checks
----------

.. csv-table::
   :header: check, figure, limit, verdict

   insertion delay of clk (top pin to the latest partition register), 636.5 ps, 645 ps (aim 610), pass
   insertion delay of axi_clk, 751.8 ps, 765 ps, pass
   partition tree alone, 274.2 ps, , note
   skew within a partition, 24.9 ps, 60 ps, pass
   skew across partitions, 38.9 ps, 120 ps, pass
   "flat timing, func setup at SS", +0.9 ps, 0, pass
   "flat timing, hold at FF (every mode)", +12.4 ps, 0, pass
   "flat timing, shift setup at SS", +272.5 ps, 0, pass
   partition scan hops over 25 um, "15 (longest 51.4 um)", 0, miss
   top scan hops over 25 um, "10 (longest 410.6 um)", 0, miss
   "hold buffers, partition (every delay cell counted)", 1.87%, 7%, pass
   "hold buffers, top (every delay cell counted)", 5.80%, 7%, pass
   "partition utilization, placed / final", 62.0% / 63.0%, 62%, see the specification

Flat timing passes in every mode at SS and FF on these layouts, where R14's layout missed func setup by
18.7 ps and shift by over 200 ps. R15 timed the shift mode beside the mission mode for hold repair and
built the top again, and those misses went with the R14 layout. Func setup across the hierarchy is thin
(+0.9 ps). The flat check prints its worst paths only when it misses, so the path behind this figure was
not read.

The partition's scan hops were 2 over 25 um when the chains were stitched after global placement, and 15
after legalization and repair, which moved flops by up to 20 um. The top's longest hop, 410.6 um, is the
junction between the AXI branch, ordered first, and the core branch, which started at the flop nearest the
south-west corner instead of next to the end of the AXI branch.
