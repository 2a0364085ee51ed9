R27: release 2.2, the TAP's BIST status after a stopped tck
============================================================

Aim: make the TAP's BIST status independent of ``tck`` edges inside a run, and lay out and sign off the
level that changes. Limits, outlines, ports, budgets and the IDCODE are those of release 2.1.

BIST status at the TAP
----------------------

Release 2.1 hid the last outcome after a request until the TAP's synchronizers showed pass and fail both 0.
The controller holds them at 0 only while a run lasts. With ``tck`` stopped across the whole run, the
synchronizers went from the old outcome straight to the new one, the pending flag never fell, and every later
capture read busy, done and pass 0 while STATUS read done and pass. The new ``bist_tck_stop`` step of the
bench (a step of the tap_reset run) on release 2.1's RTL, seeds 1 to 3:

.. code-block:: text

   BENCH FAIL at 13698.898 ns, cycle 21405, bist_tck_stop: BIST register still captures 0000000000 4 polls after a tck stop of 5327 cycles, expected 0000000006

The controller's registered copy of the request now crosses back into ``tck`` through a synchronizer of its
own. The copy rises at the ``clk`` edge that starts a run and clears the outcome, and the TAP's pending flag
falls one ``tck`` edge after the TAP sees it at 1, when pass and fail have crossed too. Nothing of the view
now waits for a ``tck`` edge inside the run. The held fail bits are taken only while the TAP sees fail set,
which after a request it can do only from an edge a ``tck`` period or more after the copy changed, so
release 2.1's open item on a ``tck`` period above about 0.85 us no longer holds. On the mended RTL the
first poll after ``tck`` restarts reads 0x0000000006 for seeds 1 to 3, and all twelve runs pass. The
crossing entries and the SDC comments on the ``clk`` to ``tck`` paths now give these reasons.

Layout
------

The partition's RTL did not change, and its rebuilt DEF equals release 2.0's (8168e71349e80d3b). The top
was laid out again. The first layout of the new RTL missed setup by up to 3.6 ps on AXI inputs, with more
hold buffers than release 2.1 (2,282 after the tree against 1,710):

.. code-block:: text

   u_axi_regs.ar_ready$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1835.94 1839.49   -3.55 (VIOLATED)
   u_client_if.ready_q$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1074.50 1074.79   -0.29 (VIOLATED)
   "register": "u_axi_regs.ar_ready", ... "skew": -86.1, "logic": 140.8, "buffer": 313.3, "wire": 56.7, "distance": 212.67

Most of the 313 ps of buffers on the AXI paths were hold buffers for shift mode. There the AXI registers
are clocked through the test input of the AXI clock mux, which hung on a copy of a partition clock pin's
driver: at FF they were clocked 147 ps after the mean of ``clk`` that their inputs' budget counts from, so
hold repair put that delay on every AXI input, and the mission mode's setup paid for it at SS. The test
input now joins the root, as the divide-by-two register does. In a trial layout the AXI registers came 72
ps after the mean in shift at FF, the hold buffers after the tree fell to 1,810, and the top met its own
timing by +16.4 ps, every AXI path by more than +49 ps.

The last endpoint below the 30 ps repair margin is ``u_client_if.ready_q`` from ``client_valid`` (+16.4 ps):
its register sits on a leaf 45 ps earlier than the mean clock arrival, and the repair found no step that
paid for itself there. Other trials, none of them kept, from the layouts named:

.. csv-table::
   :header: trial, started from, "top's own setup, final"
   :widths: 50, 30, 20

   "none (first layout of the new RTL)", synthesis, -3.6 ps
   "price of area 20 in the routed repair", "first layout, routing", -4.8 ps
   "price of area 20 in every repair", "first layout, placement", +31.1 ps
   "test input on the root (kept)", "first layout, clock tree", +16.4 ps
   "test input on the root, price of area 20 in the routed repair", "kept layout, routing", +16.4 ps
   "test input on the root, more rounds of routed repair", "kept layout, routing", +16.4 ps

The trial with the higher price of area in every repair met the 30 ps margin with the old test clock input,
but its result was read only after the release run had started, and it was neither combined with the new
input nor checked further (flat timing, hold buffers, sign-off). It stays a lead for the next layout of the
top.

Clean make signoff
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, as one command, from a clean clone of commit 980a3e5 with
an empty build folder, on this machine's 15 cores, and ran for 182 minutes (3:01:43; largest process 22 GB).
Every sign-off run, own check, equivalence check and every part of the mutant evidence passed, the hand-off was
written (28 files), and the command exited 0. The partition's final DEF
and GDS equal release 2.0's, and the top's DEF (292d29799cbd829a) and GDS (791b516b774f5563) equal those of
the project's own build of the same commit; the CI clone's top DEF is the same too. From its output:

.. code-block:: text

   SIGNOFF PASS hpce_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=12995 ... power_mw=110.75 period_ns=0.64 setup_slack_ns=0.038594 hold_slack_ns=0.013434
   figures: ... cell_area_um2=2563.9 ... power_mw=498.72 period_ns=0.64 setup_slack_ns=0.030049 hold_slack_ns=0.012493
   PASS  crossings    14 of 14 items passed, 1923 s
   pass hpce func ss setup wns 20.4 ps, tns 0.0 ps
   pass hpce capture ss setup wns 16.7 ps, tns 0.0 ps
   pass hpce func ff hold wns 12.6 ps, tns 0.0 ps
   pass hold buffers 4.59% of cell area (1628 named hold* and 155 other delay cells, 117.7 um2, limit 7%)
   spare cells: 354 in 34 islands, 0 misses
   bist, netlist: pass in 3981 cycles, limit 20000
   jtag, netlist: pass

The clone lay outside the project's folder, so sign-off had no locked limits to compare (lock not
applicable); ``signoff lock`` in the project's own checkout reported both locked files unchanged (LOCK PASS).
The whole output of each sign-off run is in ``signoff_hpce_partition.txt`` and ``signoff_hpce.txt``.

Sign-off's mutant check drew the same survivors as in R26: partition 1, 6, 24 (and 91, 93, 95, 99, 111 of
the control draw), top 3, 12, 15, 23 (and 94, 99, 100, 108 of control). Their proofs, probe bench and
co-simulation passed in the same run. DRC ran on sign-off's default draw of windows (82 of the partition's
408 and 480 of the top's 2,400); the new top ran on the default draw alone.

``make ci`` from a clean clone of commit 980a3e5, with an empty HOME (``env -i``), took 36.3 minutes beside
the partition's and the top's sign-off runs and exited 0.

Release 2.1 and release 2.2
---------------------------

The partition is release 2.0's. Top figures of release 2.1 are those of R26 and of release 2.2 this run's.
Flat timing, insertion, skew, hold buffers, chains and hops come from the own checks.

.. csv-table::
   :header: figure, "top 2.1", "top 2.2"
   :widths: 40, 30, 30

   "cells (placed, own level)", "17,165", "17,237"
   "cell area, um2", "2,638", "2,564"
   "setup slack, sign-off", +39.1 ps, +30.0 ps
   "hold slack, sign-off", +11.8 ps, +12.5 ps
   "flat timing, SS setup and FF hold", "+30.9, +11.9 ps", "+16.7, +12.6 ps"
   insertion delay, "575.6 ps clk, 657.7 ps axi_clk", "552.8 ps clk, 689.4 ps axi_clk"
   "skew within a partition; across", "27.8 ps; 42.5 ps", "27.8 ps; 39.0 ps"
   "skew of the top's clk registers on the tree, SS and FF", "43.1, 21.8 ps", "20.6, 21.4 ps"
   hold buffers and delay cells, 5.02%, 4.59%
   SLVT share, 0.1%, 0.1%
   "chains, lengths, worst off the mean", "8 of 459 to 460, 0.14%", "8 of 460, 0.00%"
   longest scan hop, 24.0 um, 23.7 um
   "flops off the chains", 77, 79
   "spare cells; islands with a spare flop", "351; 11", "354; 14"
   static IR drop, 1.12%, 1.12%
   "power at SS, workload", 499.1 mW, 498.7 mW
   "mutants caught, sign-off", 26 of 30, 26 of 30

The two new flops off the chains are the TAP's synchronizer of the taken request. The hold buffers fall back
below release 2.1's, since the AXI inputs no longer carry the shift-mode delay. Setup slack falls from
+39.1 to +30.0 ps and flat timing from +30.9 to +16.7 ps; both stand on ``ready_q`` and the client inputs,
above the limit of 0 ps but below the 30 ps that the repair aims at.

Open
----

- No bench run drives a failing die with ``tck`` stopped across the run. The fail path of the TAP's view
  rests on the argument in the specification, not on a simulation, and the bench's SRAM model has no faults.
- The top's setup margin of 30 ps is not reached at ``u_client_if.ready_q`` (+16.4 ps in the flow). A trial
  with a higher price of area in every repair reached +31.1 ps with the old test clock input and was not
  followed up.
- The top's DRC rests on the default draw of windows.
- The duplicates listing shows a new small repeat: the first run polled through the TAP, written out in both
  BIST status steps of the bench.
