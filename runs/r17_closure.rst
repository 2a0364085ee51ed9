R17: scan restitch, SLVT clock buffers and the grid from its derivation
=======================================================================

Three changes followed from R16, and both levels were built again with them. Trials ran in scratch build
folders first, each judged after routing by the project's own checks, and the final build repeats the
chosen trial exactly (the DEFs of the trial and the final build have the same checksum).

Scan hops
---------

R16's partition had 15 hops over 25 um, all made by legalization and repair after the chains were stitched
at global placement. The chains are now stitched again from the legal positions at the end of placement,
with a 2-opt bound of 20 um, and the changed scan nets are repaired again. The hops after placement then
stay put through the clock tree and routing. Three remain, where the nearest-neighbour order runs into a
dead end and jumps back: from the south pin row up into the lanes, and twice across an SRAM pair between
two bank columns. A wider 2-opt search (50 um, eight passes) gave four hops instead of three and was dropped.

At the top, the second branch now starts next to the end of the first, which removed R16's 410.6 um
junction hop. The top's registers stand in islands along the strips and the spine (the counters, the BIST
controller and the sequencer's spine registers are 36 to 90 um apart), and an order through them must
cross each gap, so the top still has 16 hops over 25 um.

.. csv-table::
   :header: level, R16 hops over 25 um, R16 longest, R17 hops over 25 um, R17 longest

   partition, 15, 51.4 um, 3, 42.5 um
   top, 10, 410.6 um, 16, 217.8 um

Insertion delay
---------------

The partition's tree was rebuilt with SLVT buffers (BUFx4, x8, x12f and the BUFx16f root), and the top's
trunk and root buffer too. A trial with SLVT in the top's branches as well read 531.4 ps, but its hold
repair took 7.64% of the top's cell area against the 7% limit. With LVT branches the top reads 547.0 ps.

.. csv-table::
   :header: figure, R16, "SLVT everywhere (trial)", "R17: SLVT partition, trunk and root", limit

   clk insertion delay at the top, 636.5 ps, 531.4 ps, 547.0 ps, 645 ps (aim 610)
   axi_clk insertion delay, 751.8 ps, 670.9 ps, 639.0 ps, 765 ps
   partition tree, 274.2 ps, 231.2 ps, 231.2 ps,
   skew within a partition, 24.9 ps, 35.2 ps, 35.2 ps, 60 ps
   skew across partitions, 38.9 ps, 45.8 ps, 46.7 ps, 120 ps
   top hold buffers (every delay cell), 5.80%, 7.64%, 6.00%, 7%

Power grid
----------

The grid was derived in the specification (section Power grid) from R16's currents: the M8 straps went from
four to eight of each net a bump pitch, and the sign-off sources from one point at each bump's centre to
15 points over its 16 um pad. The derivation's sum for this grid, with 6 um M9 straps, was 4.9 mV (0.79%).
The top's sign-off measured 5.76 mV (0.91%) on VDD and 6.83 mV (1.085%) on VSS, against R16's 1.51% and
1.99%, at 496.5 mW. Its DRC check then found the 6 um M9 straps over the rule's 2 um maximum, which the
earlier grids had not been checked against since R14; R18 replaces each strap by a pair of 2 um straps.

Sign-off
--------

The partition's whole run gave SIGNOFF PASS in 50 minutes and was recorded (``--record``). The top's
whole run took 151 minutes and was recorded too; it failed on DRC and left the mutant item open:

.. code-block:: text

   PASS  slack        114 of 114 items passed, 6133 s
   PASS  ir           2 of 2 items passed, 6942 s
   FAIL  drc          3 of 4 items passed, 7424 s
           fail rule/M9.W.5: 24 of 'Max. width of M9 : 2000nm' at (38.08, 197.64) in hpce, ...
   OPEN  mutants      1 of 2 items passed, 1758 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL hpce (not signed off): 27 passed; failed: drc; open: mutants

.. csv-table::
   :header: figure, partition, top

   setup slack (every mode and corner), +38.7 ps, +17.8 ps
   hold slack (every mode and corner), +6.8 ps, +12.4 ps
   IR drop, 0.342% (2.16 mV), 1.085% (6.83 mV)
   power at SS (workload), 110.2 mW, 496.5 mW
   die area, "39,342.8 um2", "234,369.4 um2"
   placed cells, "73,949", "17,172 (272,680 with the partitions)"
   "bench: frame period, latency, BIST", , "511, 1,796, 3,981 cycles"

The goals item lists all four of the top's goals with their figures, ``bench_latency_cycles`` (1,796 from the
workload run, 2,266 the worst over all runs) and ``die_area_um2`` among them.

Flat timing
-----------

Flat timing across the hierarchy misses func, capture, mbist and jtag setup at SS by 3.0 ps on R17 (R16: +0.9 ps).
Every worst path is a line output:

.. code-block:: text

   line_data[214] (output)               808.41  811.41   -3.00 (VIOLATED)
   line_data[66] (output)                808.41  810.97   -2.56 (VIOLATED)
   line_data[213] (output)               808.41  808.98   -0.57 (VIOLATED)

The launching register is the top's ``u_output_sequencer.line_data[214]`` at 512.9 ps of clock latency.
The budget of 290 ps counts from the mean clock arrival of the registers, and in the flat netlist that mean
takes in the partitions' 71,812 registers, so the reference pin is a partition register at 448.5 ps. The
top's own constraints, read with the partitions as abstracts, count the budget from the top's 3,496 registers
alone, where the flow read +2.9 ps. The SLVT trees made the partitions' registers earlier, which moved the
flat reference 64 ps ahead of the launching register. A trial that repaired setup to a 10 ps margin at the
clock tree and global route lost the margin again in detailed routing and read -11.8 ps, and was dropped.
Hold across the hierarchy passes at FF in every mode (+12.6 ps), and shift setup by +243.4 ps.

Other figures
-------------

.. csv-table::
   :header: check, R17, limit

   hold buffers in a partition (every delay cell), 1.45%, 7%
   "partition utilization, placed / final", 62.0% / 62.8%, 62%
   SLVT share (partition / top), 0.7% / 0.1%, 25%
   memory BIST on the final netlists, "3,981 cycles", "20,000"
   scan shift on the final netlists, "72 chains, 0 mismatches",
   four-state reset on the final netlists, "0 unknown outputs",
   flow's unconstrained endpoints at the top, 0 (11 unread inputs and clock outputs set apart), 0
   partition final WNS / hold (flow), +30.6 ps / +13.4 ps,
   top final WNS / hold (flow), +2.9 ps / +12.6 ps,
