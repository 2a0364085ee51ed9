R25: release 2.0, ECO 1 in the RTL, spare islands and the revision field
========================================================================

Aim: a full-mask release whose later fixes can be made in the metal layers alone. ECO 1 (FIFO_PEAK) moves
into the RTL with IDCODE version 3, each level gets islands of spare cells within 40 um of every row point,
the IDCODE version comes from revision cells, and the same DEF writes the same GDS. Limits, outlines,
ports and budgets are those of release 1.2.

Spare islands
-------------

The first build placed a flop in every island. The partition was unaffected (its flops lie everywhere),
but at the top 34 lone spare flops pulled the chains out to the south corridor and the outer strips:

.. code-block:: text

   gaps: 48 spanning-tree edges over 10 um (longest 197.4 um), 285 flops moved
   scan: 3663 flops in 8 chains, longest hop 112.9 um, 10 hops over 25 um
   4_cts: wns -700.3 tns -2199.5 (scan_out[69] in shift mode)

The gap rows had moved working registers of the AXI box and the output sequencer into the corridor, and
the func paths through them missed by up to 113 ps. A spare flop now stays only where at least 8 working
flops lie within 20 um once they are placed; a first rule of one flop within 10 um kept a corner flop
whose only neighbour the clock tree then moved away (hops of 39.6 um). With the rule, all 80 spare flops of
the partition stay and 12 of the top's 34, two of them on the AXI clock in the AXI box.

Sign-off's equivalence check on the first top layout proved 3,715 of 3,717 registers and left the next
state of the two AXI-clock spare flops undecided:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 51 s
         error registers: 2 of 3717 registers' next states are undecided: spare_i00_sdff_0, spare_i23_sdff_0

A copy of the DEF with every spare flop's data input on its island's tie-high cell passed (6 of 6), and the
flow now ties spare flops high. Gate inputs stay tied low.

Timing and scan
---------------

With the spare islands the partition met its own timing by 2.4 ps after routing, on a lane path whose
capture clock arrived 36 ps before its launch clock, against 27.4 ps in R22. Setup is now repaired to a
10 ps margin there too, and the final layout meets its own timing by 30.8 ps.

At the top, the third stitch after the clock tree kept a hop of 27.6 um from ``u_client_if.in_last``: a
group of four client registers had one flop within 25 um once the tree had moved them. The gaps are now
closed again before that stitch (6 edges over 10 um, 10 flops moved), and the longest hop is 22.6 um.

Flat timing on that top missed four line outputs by up to 2.0 ps, while the flow's own timing gave them
11.8 ps. Their budget counts from ``u_partition3/u_drain.next_word[49]``, whose clock the partition's view
puts 14 ps later than the extracted tree does:

.. code-block:: text

   MISS hpce func ss setup wns -2.0 ps, tns -7.8 ps
   line_data[38] (output)                818.50  820.52   -2.02 (VIOLATED)     (flow: 832.33 required, +11.81)

The top's setup margin is now 20 ps, and flat timing gives +19.2 ps setup and +12.2 ps hold in every mode.

Reproducible GDS
----------------

The stream writer stamps the time into the library and into every structure, so each write of the same DEF
had a new checksum. The dates are now cleared after the merge (``scripts/gds_clear_dates.py``), as the writer
does when told to leave them out. Each final GDS was written twice from the same DEF, with equal files:

.. code-block:: text

   b49770f7596b831b6cd498acd84688ca39f3baea6cd61804d18633c8ff4ccbb5  build/hpce_partition/6_final.gds (both writes)
   7c4a5646502c7f665cbd27b0ad64c5a9cc5f88e29a3ce1e20b3e32b528786d7b  build/hpce/6_final.gds (both writes)

A third write, by the clean run below, gave the same two checksums, and the hand-off manifest carries them.

Clean make signoff
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, as one command, from a clean clone of commit bc57835 with
an empty build folder, on this machine's 15 cores, and exited 0 in 161 minutes (2:41:15; largest process
21 GB). The build wrote the same final DEFs and GDS as the earlier builds of commit 16fb46f
(8168e71349e80d3b and 562aecdb373198a4). From its output:

.. code-block:: text

   SIGNOFF PASS hpce_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=12995 ... power_mw=110.75 period_ns=0.64 setup_slack_ns=0.038594 hold_slack_ns=0.013434
   figures: ... cell_area_um2=2636 ... power_mw=499.32 period_ns=0.64 setup_slack_ns=0.028566 hold_slack_ns=0.012168
   spare cells: 736 in 16 islands, 0 misses
   spare cells: 352 in 34 islands, 0 misses
   jtag, netlist: pass                      (IDCODE 34850001)
   jtag, version 7 netlist: fails as it must
   pass open_input fails: ... 1 misses (first spare_i03_nand2_1/B on no net)
   pass no_island fails: ... within 65.4 um of an island centre ... (limit 40 um)
   fifo: pass
   proofs: 184 s, pass
   probe: 336 s, pass
   cosim-hpce_partition: 555 s, pass
   cosim-hpce: 613 s, pass
   hand-off: 28 files in build/handoff, commit bc5783569e95, 1 paths modified

The clone lay outside the project's folder, so sign-off had no locked limits to compare (lock not
applicable); ``signoff lock`` in the project's own checkout reported both locked files unchanged (LOCK PASS).
The one modified path of the hand-off is ``runs/signoff.csv``, which ``--record`` rewrites. Its figures for
the partition equal those of the partition's earlier recorded run; the top's rows replace release 1.2's.
The whole output of each sign-off run is in ``signoff_hpce_partition.txt`` and ``signoff_hpce.txt``.

Sign-off's mutant check left 3 of 30 partition mutants (1, 6, 24 of all; 91, 93, 95, 99, 111 of the control
draw) and 4 of 30 top mutants (3, 12, 15, 23; 94, 99, 100, 108 of control) alive, within its bars. The
evidence for each (verification, section Mutants) passed in the same run. DRC ran on the default draw of
windows (82 of the partition's 408 and 480 of the top's 2,400). Afterwards the partition's final layout ran
again with ``--only drc --seed N`` for N = 1 to 4, each with its own output folder: each draw passed, with
82 windows and only markers of rules that stock blocks break too. The top's draws with seeds 1 and 2 were
started and stopped unfinished, so the top's DRC rests on the default draw alone.

``make ci`` from a clean clone of commit bc57835, with an empty HOME (``env -i``), took 29.0 minutes beside
the top's sign-off run and exited 0.

Release 1.2 and release 2.0
---------------------------

Release 1.2's figures are those of R24 (partition of release 1.1, ECO top); release 2.0's are this run's.
Flat timing, insertion, skew, hold buffers, chains and hops come from the own checks (``make checks``).

.. csv-table::
   :header: figure, "partition 1.2", "partition 2.0", "top 1.2 (ECO)", "top 2.0"
   :widths: 30, 16, 16, 18, 18

   "cells (placed, own level)", "73,981", "75,601", "17,121", "17,240"
   "spare cells, share of cells", "0", "736, 0.97%", "0", "352, 2.04%"
   "spares by kind", , "inv 96, nand2 96, nor2 80, aoi21 48, oai21 48, xor2 80, mux2 80, buf 48, sdff 80, tiehi 16, tielo 64", , "inv, nand2, nor2, aoi21, oai21, xor2, mux2, buf, tiehi, tielo 34 each; sdff 12"
   "islands; largest distance from a row point to an island", , "16; 35.5 um", , "34; 37.0 um"
   "largest distance to a spare of each kind", , "34.6 (oai21) to 37.3 um (tiehi); sdff 36.1 um", , "36.9 (xor2) to 37.7 um (inv); sdff 216.8 um"
   "cell area, um2", "12,833", "12,995", "2,552", "2,636"
   "partition utilization", 62.9%, 63.3%, , 
   "setup slack, sign-off", +40.9 ps, +38.6 ps, +34.4 ps, +28.6 ps
   "hold slack, sign-off", +12.7 ps, +13.4 ps, +10.6 ps, +12.2 ps
   "flat timing, SS setup and FF hold", "+27.4, +12.9 ps", "+30.8, +13.6 ps", "+13.2, +12.1 ps", "+19.2, +12.2 ps"
   insertion delay, 231.6 ps, 234.7 ps, "548.1 ps clk, 660.4 ps axi_clk", "562.1 ps clk, 665.0 ps axi_clk"
   "skew within a partition; across", 27.0 ps, 27.7 ps, "27.0 ps; 38.2 ps", "27.8 ps; 35.7 ps"
   "skew of the top's clk registers on the tree, SS and FF", , , "32.5, 21.2 ps", "38.4, 21.1 ps"
   hold buffers and delay cells, 1.48%, 1.48%, 5.08%, 4.52%
   SLVT share, 0.6%, 0.8%, 0.1%, 0.1%
   "chains, lengths, worst off the mean", "16, 0.08%", "16 of 1,127 to 1,128, 0.08%", "8 of 452 to 458, 0.96%", "8 of 455 to 456, 0.19%"
   longest scan hop, 17.5 um, 15.4 um, 22.9 um, 22.6 um
   static IR drop, 0.353%, 0.285%, 1.12%, 1.12%
   "power at SS, workload", 110.3 mW, 110.8 mW, 496.9 mW, 499.3 mW
   "mutants caught, sign-off", 27 of 30, 27 of 30, 27 of 30, 26 of 30

The partition gains 1,620 cells: 736 spares and 884 others, which this record does not break down (the
repair to a 10 ps setup margin is among their causes). Its setup slack is 2.3 ps
less than release 1.2's and its flat setup slack 3.4 ps more. The top's sign-off setup slack falls by 5.8 ps
while its flat slack rises by 6.0 ps: the 20 ps margin repairs the line outputs that flat timing judges,
and sign-off's worst path is now the input ``client_last`` to ``u_client_if.ready_q``. Its shorter chains
spread (0.19%) come from the gap closing after the clock tree. The top's own-tree skew rose from 32.5 to 38.4
ps at SS, within its 60 ps.

Open
----

- The top's spare cells are 2.04% of its cells against the aim of about 1%: the 40 um reach sets the number
  of islands (34), each with one cell of each kind.
- 22 of the top's 34 islands hold no spare flop (a flop stays only where 8 working flops lie within 20 um),
  and a top row point can be 216.8 um from the nearest spare flop.
- Spare flops are tied high, since sign-off's equivalence check left a tied-low spare flop on the AXI clock
  undecided.
- Top mutants 3 and 12 still survive sign-off's mutant check: no top-level run holds more than one word in the
  client FIFO. The client FIFO bench catches mutant 3 at the unit level; mutant 12 lies in the distributor.
  Partition mutants 91 and 99 need a failing SRAM, and the lanes' half of top mutant 108 is not proved.
- The top's DRC was judged on sign-off's default draw of windows only; its draws with other seeds did not
  finish.
