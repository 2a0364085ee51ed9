R24: ECO 1 on the released top, FIFO_PEAK and IDCODE version 2 (release 1.2)
============================================================================

Aim: the change of release 1.2 as an ECO on the routed top of release 1.1, signed off in a configuration of
its own against the same limits, with the partition and the released databases unchanged.

Release build
-------------

The release was built from an empty build folder with ``make gds views`` (the sources of release 1.1, which
later commits leave as they are). The final DEFs have the checksums of release 1.1's clean ``make signoff``:
564f332c236db2a7 (partition) and f5d6eff122fb014b (top), sha256 prefixes. The partition's whole sign-off run
on this build gave the figures of R22 (setup +40.9 ps, hold +12.7 ps, IR 0.353%, 110.3 mW, 27 of 30
mutants):

.. code-block:: text

   SIGNOFF PASS hpce_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

During the work the released top was rebuilt once by mistake from the patched RTL: the ECO's own checks had
been called with ``RTL_hpce`` set to the patched copy, which is also an input of the release's synthesis.
The checks now take their RTL from ``CHECK_RTL_hpce``, and ``make gds views`` rebuilt the released top with
the checksum above.

The ECO
-------

``make eco`` (about two minutes) applies ``eco/fifo_peak/rtl.patch`` and ``tb.patch`` to a copy of the
sources and synthesizes the patched RTL with the release's script: 10,434 cells against 10,221, with ten new
flops (``u_counters.fifo_peak``). The release's eight top chains, lockup latches included, and the sizes of
1,316 same-named cells are copied onto the new netlist, so that the layout tool's netlist update on the
released database changes the edit alone:

.. code-block:: text

   Of 16925 inputs of registers, blocks and output ports 45 get another signal. 65 gates of the new netlist
   come, 2 signals are mended by a few gates, 21 inputs of gates move.
   Registers, blocks and cells that pair by name: 10 come, 0 go, 0 change their kind

Without the chains on the new netlist, the update took 3,619 flops back to plain flops and put the scan
placeholders back. The first trials fell short in three ways, the last two on the comparator path from the
occupancy register to the new flops:

.. csv-table::
   :header: trial, worst setup after routing, cause
   :widths: 40, 18, 42

   "median of all pins, repair free on every cell", "-3.9 ps", "a repair on global-route estimates buffered a released path (``s_axi_rdata[22]``) that extraction reads 60 ps better, which then lost 45 ps"
   "released cells held", "-17.2 ps", "clock and scan pins drew the new flops beside the flops of the distributor"
   "clock and scan pins left out, new cells out of groups", "-6.8 ps", "a released net of 31 pins drew the comparator's last gates 180 um toward the AXI box"
   "driver and loads only, released cells weigh three", "+14.7 ps", "the comparator's first stages beside the occupancy register"

The ECO's script (``flow/hpce/eco.tcl``, on ``flow/lib/eco.tcl``) therefore places each new cell at the
median of the cells that drive and take its nets, with a released cell weighing three, locks every released
cell, gives each new flop the clock leaf of the nearest released flop on its branch, and stitches it into the
nearest chain (at most five to a chain, hops under 20 um). Repairs may size and buffer new cells and buffer
released nets that reach them, and hold every other released cell and net. The changed nets are routed
again (no router violation), repaired on extracted wires, filled and extracted. The flow's last report:
setup +14.7 ps, hold +12.1 ps. Equivalence of the ECO netlist with the patched RTL (``make eco-equiv``):
equivalent, in 50 s.

FIFO_PEAK's ten flops lie along the spine between x 95 and 281 um, three beside the occupancy register and
the rest toward the AXI box, on six clock leaves (41, 47 to 50 and 65). On the ECO's layout the own clock
spread check gives ``u_counters``, the new flops among them, 501.3 to 524.5 ps at SS late, and
``u_client_fifo`` 500.2 to 512.4 ps, so the path from the occupancy register meets a capture clock that is
later or at most 11 ps earlier; it meets setup with the flat timing's +13.2 ps margin of the whole top. The
read path to ``u_axi_regs.r_data`` has 72 to 82 ps of clock in its favour (R23), and its hold takes buffers
as the counters' read paths do.
Skew among the top's own clk registers on the tree is 32.5 ps at SS and 21.2 ps at FF on the ECO's layout
(33.8 and 21.3 ps on the release), within the 60 ps bound.

Sign-off
--------

``signoff/hpce_eco.toml`` includes the top's locked limits, its supply points and the settings that it
shares with the release, reads the ECO's build and patched design file, and freezes pins, pin order, outline,
placement and the clock tree against the released top's final DEF. Its exceptions are the ten new flops, as
new sinks of the tree, and the 26 cells that the update removed. The first whole run (with ``--record``)
passed, 30 checks with the record not applicable. A later ``make eco`` wrote the GDS again from the same DEF,
and since the GDS writer stamps times its checksum changed, so the top was run again in whole, against the
recorded figures:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 26 changes
         note: clock_tree: frozen.except allows 10 changes
   PASS  record       20 of 20 items passed
   SIGNOFF PASS hpce_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. csv-table::
   :header: figure, release 1.1 top (R22), ECO top (R24)

   cells added, , 183 (95 of the new logic and 88 buffers)
   "cells removed, resized, moved", , "26, 0, 0"
   nets rerouted, , 400
   "setup, hold", "+34.7 ps, +10.7 ps", "+34.4 ps, +10.6 ps"
   IR drop, "1.12% (7.04 mV)", "1.12% (7.04 mV)"
   DRC, "pass, 480 of 2,400 windows", "pass, five draws of 480 windows"
   "power at SS, workload", 496.9 mW, 496.9 mW
   "cell area, wire length", "2,533 um2, 452,925 um", "2,552 um2, 458,575 um"
   mutants caught, 26 of 30, 27 of 30 (the patched RTL's draw)

The 26 removed cells are 22 gates of the AXI read-data and read-response logic, one of the IDCODE capture and
three slew buffers on the read-data nets. The 88 buffers carry the new register's ten bits 190 um from the
FIFO to the AXI box and sharpen the comparator's fanout. With them the ECO changes 209 cells, 1.23% of the
top's 16,964, over the aim of 1%; the released cells changed, 26, are 0.15%.

Own checks on the ECO's layout
------------------------------

``make eco-checks`` (7 minutes) passed every check:

.. csv-table::
   :header: figure, partition, ECO top, limit

   "scan hops over 25 um, longest", "0, 17.5 um", "0, 22.9 um", 25 um
   "chains, worst off the mean", "16, 0.08%", "8 (452 to 458), 0.96%", 2%
   "flat timing, SS setup, FF hold, every mode", "+27.4 ps, +12.9 ps", "+13.2 ps, +12.1 ps", 0
   insertion delay, 231.6 ps, "548.1 ps clk, 660.4 ps axi_clk", "645 ps, 765 ps"
   skew within a partition and across, 27.0 ps, "27.0 ps, 38.2 ps across", "60 ps, 120 ps"
   "skew of the top's clk registers on the tree, SS and FF", , "32.5 ps, 21.2 ps", 60 ps
   hold buffers and delay cells, 1.48%, 5.08%, 7%
   SLVT share, 0.6%, 0.1%, 25%
   scan shift on the final netlists, "16 chains, 0 mismatches", "72 chains, 0 mismatches; capture 0 mismatches",
   four-state reset, 0 unknown, 0 unknown, 0
   memory BIST on the final netlists, , "3,981 cycles", "20,000"

DRC on other draws
------------------

Sign-off's DRC checks a fifth of the windows of 10 um, drawn by a seed. Each level was run again with
``--only drc --seed N`` for N = 1 to 4, each with its own output folder, on the final layouts (the partition
and the ECO top). The draws overlap, and the windows that they cover together are counted from the centres of
the windows' GDS, to within a few percent (two ways of binning the centres gave the ranges below):

.. csv-table::
   :header: level, draws, windows each, windows covered of all, markers beyond a stock block's
   :widths: 16, 28, 14, 24, 18

   partition, "default and seeds 1 to 4", 82, "about 200 to 210 of 408", 0
   ECO top, "default and seeds 1 to 4", 480, "about 1,250 to 1,350 of 2,400", 0

No marker was found beyond the rules that stock blocks break too. A partition draw took 12 to 14 minutes
(3.3 GB) and a top draw 84 to 115 minutes (10 GB) at 3 or 4 cores beside other runs. The top's seeds 1 to 3
ran on a GDS of the same DEF written before the second sign-off run, seed 4 on the one that it judged. A first
seed-4 run, beside the sign-off run and three other draws, was stopped by the kernel for memory and run again.

Open
----

- The ECO changes 1.23% of the top's own cells if added cells count, against the aim of 1%.
- FIFO_PEAK reads 1 after every bench run, so its bits 9:1 and the FIFO's bank collision are not exercised,
  and the bench misses a clear one cycle early in sign-off's simulator (verification, section Release 1.2
  bench).
- The release's own ``make signoff`` with the ECO was not run as one command.
