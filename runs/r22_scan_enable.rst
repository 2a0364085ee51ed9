R22: scan_en tree rebuilt at every repair, last long hop at the top, routed setup margin
=====================================================================================

Aim: SIGNOFF PASS at both levels on the layouts of the spanning-tree scan order (R21), with the own checks
passing on the same layouts. R21 left three misses: 152 scan_en pins of the partition over the slew limit,
one scan hop of 26.2 um at the top, and no sign-off run of the top.

scan_en slew in the partition
-----------------------------

R21's partition failed sign-off on electrical alone:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 325 s
         fail slew/func/SS: 152 pins over; worst u_frame_control.engine_triangle$_DFFE_PP_/SE 0.3948 ns (at most 0.32)

OpenROAD's timer, on the same database with the flow's extracted parasitics and the func constraints, gives
that pin 403.6 ps as well, so the miss is in the layout. The pin's driver is a BUFx2 at (96, 71) um with 13 loads; 12
lie within 12 um of it and this one 145 um away at (152, 160) um. The layout tool, which times the flow's
repairs, holds nets under case analysis constant and gives them no transition, and every mode holds ``scan_en`` by case analysis. So the
tree that the first repair built at placement was never repaired again, while the gap rows, the second
stitch and the setup repair moved its loads, and the setup repairs sized its untimed buffers down (the
BUFx3 of placement was a BUFx2 after the clock tree). A trial on R21's clock-tree database showed it: with
the case on ``scan_en`` lifted, 164 pins were over the limit, and one repair of slew and load left none,
also after the setup repair that followed.

Fix: every repair of slew and load in the flow lifts the case on ``scan_en`` in the mission mode and sets it
back afterwards. On the partition built so, ``signoff run --only electrical,slack`` passed 25 of 26
electrical items (slack passed, setup +19.5 ps, hold +13.0 ps); the one left was the pending slew row, which
sign-off asked to remove, and it was removed.

Last long hop at the top
------------------------

After the clock tree the top's order kept one hop of 26.2 um, from ``u_distributor.bus_data[253]`` at
(44.6, 206.1) um to ``u_distributor.bus_data[17]`` at (67.3, 202.6) um, across a gap of 22 um at the west of
the spine that the order crosses twice. The repair at 20 um found no way round it, because every way across
is over 20 um. A last pass now replaces each hop still over the limit by the reversal of a stretch next to it
(up to 40 flops) whose two new hops are shortest, where that shortens the hop. On R21's flop positions the
longest hop fell to 22.9 um (5.9 and 22.6 um in place of 26.2 um).

Setup margin after routing
--------------------------

Built with both changes, the top met its own timing by only 2.0 ps (flat timing +1.2 ps), on
``s_axi_rdata[22]``: the repairs before routing aim at the top's 10 ps margin, but the repair on extracted
wires aimed at none. It now aims at the level's margin too, and the top's final layout meets its own timing
by 15.1 ps. The partition's margin is 0, and its layout was unchanged by this (the same final DEF).

.. csv-table::
   :header: build, partition flow setup and hold, top flow setup and hold, top longest hop, partition scan_en slew
   :widths: 22, 18, 18, 14, 18

   R21, "+16.9, +12.5 ps", "+6.6, +12.2 ps", "26.2 um (1 over)", "152 pins over, 0.395 ns"
   "scan_en repaired, reversal pass", "+27.4, +12.9 ps", "+2.0, +12.1 ps", "22.9 um (0 over)", pass
   "R22: routed setup margin", "+27.4, +12.9 ps", "+15.1, +12.1 ps", "22.9 um (0 over)", pass

Sign-off
--------

Both levels were signed off in whole runs with ``--record`` on the R22 build (``signoff run
signoff/hpce_partition.toml -j 8 --record``, then the same for ``signoff/hpce.toml``). A first partition run
was stopped after 8 minutes, because no GDS had been made (drc and lvs gave ERROR); ``make gds views`` then
made them from the same layouts.

.. code-block:: text

   figures: ... power_mw=110.31 period_ns=0.64 setup_slack_ns=0.040936 hold_slack_ns=0.01268 ...
   SIGNOFF PASS hpce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first top run judged every other item but failed power, ir and levels with ``error run: macro.report:
there is no file build/signoff/hpce_partition/report.json``: the partition run had been given an output
folder of its own, and the top reads the partition's report from the default one. The partition run's folder
was copied there, and the top was run again in whole (5,180 s, beside a CI run):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4886 s
   figures: ... power_mw=496.88 period_ns=0.64 setup_slack_ns=0.034668 hold_slack_ns=0.010745 ...
   SIGNOFF PASS hpce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top figures: setup +34.7 ps and hold +10.7 ps over every mode and corner, IR drop 1.12% (7.04 mV) against
1.9%, 26 of 30 mutants caught, 16,964 own cells and 272,524 in all.

Own checks
----------

``make -k checks check-clocks-hpce_partition check-clocks-hpce check-bist-netlist-hpce CHECK_STAGE=6_final``
on the same layouts (6 minutes) passed every check:

.. csv-table::
   :header: figure, partition, top, limit

   "scan hops over 25 um, longest", "0, 17.5 um", "0, 22.9 um (u_distributor.bus_data[0] to u_distributor.bus_data[11])", 25 um
   "chains, worst off the mean", "16, 0.08%", "8, 0.14%", 2%
   "flat timing, SS setup, FF hold, every mode", "+27.4 ps, +12.9 ps", "+13.5 ps, +12.1 ps", 0
   insertion delay, 231.6 ps, "547.9 ps clk, 659.1 ps axi_clk", "645 ps, 765 ps"
   skew within a partition and across, 27.0 ps, "27.0 ps, 38.3 ps across", "60 ps, 120 ps"
   hold buffers and delay cells, 1.48%, 5.12%, 7%
   SLVT share, 0.6%, 0.1%, 25%
   partition utilization, 62.9%, , 62% +- 2
   plain channel, , 11.99 um, 12 um
   scan shift on the final netlists, "16 chains, 0 mismatches", "72 chains, 0 mismatches; capture 0 mismatches",
   four-state reset, 0 unknown, 0 unknown, 0
   memory BIST on the final netlists, , "3,981 cycles", "20,000"

Open
----

- Mutant survivors, with the limit of 26 of 30 met at both levels: in the partition 1, 6 and 24, and the
  control draw's 91, 93, 95, 99 and 111; at the top 3, 12, 15 and 29, and the control draw's 94, 99, 100
  and 108. None got a new test in this run, and none has a proof that the ports can't see it.
- Sign-off's DRC ran on a drawn share of the windows (82 of 408 in the partition, 480 of 2400 at the top),
  as it does by default; other draws were not run.
- The skew among the top's own clk registers (309.3 ps over 3,496 registers, the clock check's note) has no
  limit of its own and was not judged; skew across the partitions is 38.3 ps against 120 ps.
- The top bench still repeats the address-phase loop of its AXI write and read tasks.
