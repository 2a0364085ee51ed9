R26: release 2.1, line data after a short reset and the BIST status at the TAP
==============================================================================

Aim: mend two defects of release 2.0 that show at the ports, and lay out and sign off the levels that
change. Limits, outlines, ports, budgets and the IDCODE are those of release 2.0.

Line data after a short reset
-----------------------------

``line_data`` must be 0 while ``line_valid`` is 0. The sequencer's data stages have no reset, while its
valid stages clear from a local copy of the reset one edge after the line registers clear from the reset
itself. After a pulse of ``rst_n`` across one edge E, the synchronizer held the line registers clear for
edges E to E+2, and the beat that the drain sent at E reached ``line_data`` at E+3 with ``line_valid`` 0.
The new ``line_reset_pulse`` steps of the bench on release 2.0's RTL:

.. code-block:: text

   line_data is 3c2d3eff...88c9 with line_valid 0 after clk edge E + 3, E the last of 1 edges in reset

The first mend let the line register take the merged data only with its valid. The bench then still failed
in test mode, where ``rst_n`` reaches the registers directly and a pulse can span one edge: the line
registers cleared at E, the valid stages at E+1, and the merge stage handed a beat of the lost frame to the
line at E+1 with ``line_valid`` 1:

.. code-block:: text

   BENCH FAIL at 8756.160 ns, cycle 13681: line framing set 2 clk edges after an rst_n pulse across 1 edges

The line registers now also stay clear while the local copy is set. Both parts stay: the gating keeps
``line_data`` at 0 without ``line_valid`` by structure, and the second clear drops the beat. The bench's
line monitor now checks ``line_data`` in every cycle of every run, in reset too.

BIST status at the TAP
----------------------

The TAP captured pass and the fail bits straight from ``clk`` and qualified them with the synchronized done,
which lags them by two ``tck`` edges. A second request clears done and pass a few ns after the Update-DR
edge, and ``rst_n`` clears done, pass and the fail bits at once, so a capture in those two edges read done
without pass. The new ``bist_status`` steps on release 2.0's RTL:

.. code-block:: text

   BIST register captures 0000000002: done without pass
   BIST register captures 0000000002 two tck edges after the request, expected done and pass 0

In the sweep across ``rst_n``, every capture with ``rst_n`` falling 1.5 to 36.5 ns before the capture edge
read 0x0000000002. The controller now gives the TAP the outcome as pass and fail, two flags that never
change together and each cross through a synchronizer, and a copy of the fail bits that changes only where
fail rises and that no reset changes. A request made by the TAP hides the last outcome until the
synchronizers show it cleared. The capture two edges after Update-DR now reads 0, and the sweep reads
0x0000000006 up to 36.5 ns and 0 at 41.5 ns. The crossing entries name the new flags and the copy
(crossings: 14 of 14 items passed).

Layout
------

The partition's RTL did not change, and its rebuilt DEF equals release 2.0's (8168e71349e80d3b). The top
was laid out again. With the setup margin of 20 ps the flow met its own timing by 19.8 ps, and flat timing
missed one client input by 0.2 ps, whose budget counts from the mean clock arrival over every register,
the partitions' included:

.. code-block:: text

   MISS hpce func ss setup wns -0.2 ps, tns -0.2 ps
   u_client_if.in_data[86]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1053.45 1053.66   -0.21 (VIOLATED)

That path carried four delay cells for hold (118 ps at FF), and the flow gave it 19.8 ps. The top's setup
is now repaired to a 30 ps margin. The final top then met its own timing by +35.4 ps setup and +11.9 ps
hold, and flat timing gave +30.9 ps and +11.9 ps in every mode.

Clean make signoff
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, as one command, from a clean clone of commit ab0c361 with
an empty build folder, on this machine's 15 cores, and ran for 172 minutes (2:51:54; largest process 20 GB).
Every sign-off run, own check, equivalence check and every part of the mutant evidence (proofs, probe bench and
co-simulation) passed, and the command
exited 2 at its last step, the hand-off: its register map compares the RTL's field names of the BIST
register with the interface, and did not read the TAP's new names. Commit 439997f taught it ``held_`` and
``_view``, and ``make handoff`` in the same clone, pulled to that commit, then wrote the hand-off in 47 s
and exited 0. The partition's final DEF and GDS equal release 2.0's, and the top's DEF (d3ee1dab246b4cb1) and GDS
(5edc71345185a9b1) equal those of the project's own build of the same commit. From its output:

.. code-block:: text

   SIGNOFF PASS hpce_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=12995 ... power_mw=110.75 period_ns=0.64 setup_slack_ns=0.038594 hold_slack_ns=0.013434
   figures: ... cell_area_um2=2637.7 ... power_mw=499.12 period_ns=0.64 setup_slack_ns=0.039101 hold_slack_ns=0.011816
   PASS  crossings    14 of 14 items passed
   pass hpce func ss setup wns 30.9 ps, tns 0.0 ps
   pass hpce func ff hold wns 11.9 ps, tns 0.0 ps
   spare cells: 351 in 34 islands, 0 misses
   bist, netlist: pass in 3981 cycles, limit 20000
   jtag, netlist: pass
   FAIL register map: 3 differences between the RTL and the document     (make signoff, ab0c361)
   hand-off: 28 files in build/handoff, commit 439997f89b91, 1 paths modified     (make handoff, 439997f)

The one modified path of the hand-off is ``runs/signoff.csv``, which ``--record`` rewrites. The clone lay
outside the project's folder, so sign-off had no locked limits to compare (lock not applicable); ``signoff lock`` in the project's own checkout reported both locked files unchanged (LOCK PASS).
The whole output of each sign-off run is in ``signoff_hpce_partition.txt`` and ``signoff_hpce.txt``.

Sign-off's mutant check drew the same survivors as in R25: partition 1, 6, 24 (and 91, 93, 95, 99, 111 of
the control draw), top 3, 12, 15, 23 (and 94, 99, 100, 108 of control). The new request flag of the TAP was
drawn once (top mutant 16, ``!pass_seen`` stuck at 1) and the tap_reset run caught it. The evidence for each
survivor passed in the same run. DRC ran on sign-off's default draw of windows (82 of the partition's 408
and 480 of the top's 2,400). The partition's GDS equals release 2.0's (b49770f7596b831b), whose draws with
seeds 1 to 4 passed in R25; the new top ran on the default draw alone.

``make ci`` from a clean clone of commit ab0c361, with an empty HOME (``env -i``), took 29.9 minutes beside
the partition's and the top's sign-off runs and exited 0.

Release 2.0 and release 2.1
---------------------------

The partition is release 2.0's. Top figures of release 2.0 are those of R25 and of release 2.1 this run's.
Flat timing, insertion, skew, hold buffers, chains and hops come from the own checks.

.. csv-table::
   :header: figure, "top 2.0", "top 2.1"
   :widths: 40, 30, 30

   "cells (placed, own level)", "17,240", "17,165"
   "cell area, um2", "2,636", "2,638"
   "setup slack, sign-off", +28.6 ps, +39.1 ps
   "hold slack, sign-off", +12.2 ps, +11.8 ps
   "flat timing, SS setup and FF hold", "+19.2, +12.2 ps", "+30.9, +11.9 ps"
   insertion delay, "562.1 ps clk, 665.0 ps axi_clk", "575.6 ps clk, 657.7 ps axi_clk"
   "skew within a partition; across", "27.8 ps; 35.7 ps", "27.8 ps; 42.5 ps"
   "skew of the top's clk registers on the tree, SS and FF", "38.4, 21.1 ps", "43.1, 21.8 ps"
   hold buffers and delay cells, 4.52%, 5.02%
   SLVT share, 0.1%, 0.1%
   "chains, lengths, worst off the mean", "8 of 455 to 456, 0.19%", "8 of 459 to 460, 0.14%"
   longest scan hop, 22.6 um, 24.0 um
   "flops off the chains", 74, 77
   "spare cells; islands with a spare flop", "352; 12", "351; 11"
   static IR drop, 1.12%, 1.12%
   "power at SS, workload", 499.3 mW, 499.1 mW
   "mutants caught, sign-off", 26 of 30, 26 of 30

The top carries the 36 flops of the held fail bits on its chains, and three more TAP flops off them (the
pass synchronizer and the request flag). Setup slack rises with the 30 ps repair margin; the hold buffers rise
from 4.52% to 5.02% of the cell area, most of them still on the client inputs, whose budget counts from the
mean clock arrival while their flops are clocked later at FF.

Open
----

- The bench's SRAM model has no faults, so no run reads a failed BIST outcome through the TAP, and the fail
  flag and the held copy of the fail bits are never simulated with a fail bit set.
- The TAP takes the held fail bits only while it sees the fail flag; the copy changes at least 1.7 us after
  that flag last fell, so a ``tck`` period above about 0.85 us could see a capture mix two runs' fail bits.
- The IDCODE version stays 3, the same as release 2.0's.
- The top's DRC rests on the default draw of windows; no other draw ran.
- The bench's two SCAN_MODE steps of ``line_reset_pulse`` repeat a few lines (duplicates listing).
- The spare-cell items of R25 stay open (top spares 2.04%, 23 of 34 islands without a spare flop, spare flops
  tied high), as do top mutants 3 and 12, partition mutants 91 and 99 and the lanes' half of top mutant 108.
