R21: scan order along the spanning tree, gap rows, line pins
===========================================================

Aim: no flop-to-flop scan hop over 25 um at either level (the requirements' scan paragraph), where the R19
release build had 3 in the partition (longest 42.5 um) and 10 at the top (longest 246.2 um).

Cause
-----

The R19 record lists every long hop with its two flops. In the partition the nearest-neighbour order ran into
dead ends and jumped back across the block. At the top the flops stand in groups along the strips and the
spine. A spanning tree of the top's flops on the R19 layout has edges of 32.5, 29.2, 22.4, 20.9 and 18.8 um
between groups (for example 367.5 to 399.7 um along the spine's north edge between the output sequencer's
west registers). Any order that visits both sides of such an edge crosses it twice, out and back, unless a
chain ends there, so no reordering of the R19 placement could meet 25 um at the top.

Changes
-------

- ``flow/lib/scan_order.py`` orders all scan flops of a level along their minimum spanning tree: a
  depth-first walk that emits a flop on the way down at even depth and on the way back at odd depth, so that
  two flops one after the other are at most three tree edges apart. Or-opt and 2-opt moves then shorten the
  order without making a hop longer than 20 um, and a repair pass removes a hop over 20 um where a reversal or
  a moved run of up to five flops finds a way round it. Moves must gain at least 1 nm: on legal positions
  many moves gain exactly nothing, and with rounding the first version cycled without end.
- Once the flops are legal, each spanning-tree edge longer than 10 um is closed by a row of the nearest flops,
  moved into it 7 um apart, so that the order can cross it out and back in hops of about 14 um.
- At the top the chains are stitched again after the clock tree and its setup repair, which moved one BIST
  register by 12.6 um in a trial.
- The line pins take 160 um of the east edge, level with the spine (y = 120.6 to 280.0 um). Spread over the
  whole edge, they drew their registers into a sparse column down to y = 4 um, whose gaps of up to 107 um
  no order could cross.
- The top repairs setup to a 10 ps margin (below).

Trials
------

All trials built both levels from synthesis to the final database in clones with their own build folders.
The trials' commits were not kept; R21's changes are the commits that follow the release build on main.
The hop figures are the chain check's on the final DEF, except where a row says the stitch's own figure.

.. csv-table::
   :header: build, change, partition hops over 25 um, top hops over 25 um, top flow setup
   :widths: 12, 50, 14, 14, 10

   R19, nearest-neighbour order, "3, longest 42.5 um", "10, longest 246.2 um", +7.6 ps
   trial A, "tree order; gaps closed after global placement", "0, longest 13.3 um", "2 (57.5, 68.4 um: line registers at y = 4 to 14 um, next to their pins)", +12.7 ps
   trial, "as trial A, line pins on 160 um", , "3 (49.6 um: gap rows pulled line registers into the south corridor)", +1.4 ps
   trial, "gaps closed on legal positions", "0, 13.2 um at placement", "1 (30.8 um: a BIST register moved 12.6 um by the tree)", +17.4 ps
   trial, "as above, line pins on 160 um", "0, 13.2 um at placement", "2 (25.8, 25.2 um)", +7.0 ps
   trial B, "as above, stitched again after the tree at both levels", "0, 14.6 um after the tree", "0, longest 24.0 um", +1.4 ps
   R21, "no stitch after the tree in the partition; top setup margin 10 ps", "0, 13.3 um", "1 (26.2 um)", +6.6 ps

Sign-off and own checks
-----------------------

The partition of trial B had a whole sign-off run (1,476 s, with ``--record``). It failed on electrical alone;
every other item passed (setup +36.8 ps, hold +12.1 ps, 110.65 mW):

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 616 s
         fail slew/func/SS: 114 pins over; worst u_frame_control.engine_triangle$_DFFE_PP_/SE 0.3983 ns (at most 0.32)
   SIGNOFF FAIL hpce_partition (not signed off): 27 passed; failed: electrical

The scan_en tree's leaf that drives that pin is a BUFx2 with 14 loads, where the R19 build had a BUFx5 with
33. The same run's figures were written to ``signoff.csv`` and then taken back out, since the layout was
replaced. The own checks on trial B passed but for flat timing at the top, which missed by 2.9 ps at SS in
func, capture, mbist and jtag, from ``s_axi_wdata[22]`` to ``u_axi_regs.w_data[22]`` (the top's own flow had
met it by 1.4 ps). Hence the 10 ps setup margin at the top. The stitch after the tree was then dropped in the
partition, whose flops move little after placement, on the guess that it had cost the scan_en tree.

On the R21 build, ``signoff run --only electrical,slack`` on the partition (325 s):

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 325 s
         fail slew/func/SS: 152 pins over; worst u_frame_control.engine_triangle$_DFFE_PP_/SE 0.3948 ns (at most 0.32)
   PASS  slack        72 of 72 items passed, 328 s
   figures: period_ns=0.64 setup_slack_ns=0.026453 hold_slack_ns=0.010014

So the guess was wrong: the scan_en slew miss is not from the stitch after the tree. The build of trial A,
whose partition differs only in when the gaps are closed, passed all 25 electrical items and 72 slack items in
a whole run that was stopped after its power item, when its layout was replaced. OpenROAD's timer, on
the R21 partition's final database with its extracted parasitics and the func constraints, gives that pin
403.6 ps, as sign-off does, so the miss is in the layout. The layout tool gives the pin no transition, because
it holds nets under case analysis constant, and so its repairs never saw the miss.
The pin's driver is a BUFx2 at (96, 71) um with 13 loads, 12 of them within 12 um and this one 145 um away at
(152, 160) um: the scan_en tree was built before the gap rows, the stitch and the setup repair had moved its
loads. The top of R21 had no sign-off run.

Own checks on the R21 build (``make -k checks check-clocks-hpce_partition check-clocks-hpce
check-bist-netlist-hpce CHECK_STAGE=6_final``):

.. csv-table::
   :header: figure, partition, top, limit

   "scan hops over 25 um, longest", "0, 13.3 um", "1, 26.2 um (u_distributor.bus_data[253] to u_distributor.bus_data[17])", 25 um
   "chains, worst off the mean", "16, 0.08%", "8, 0.14%", 2%
   "flat timing, SS setup, FF hold, every mode", "+16.9 ps, +10.5 ps", "+2.7 ps, +12.2 ps", 0
   insertion delay, 242.5 ps, "568.8 ps clk, 688.0 ps axi_clk", "645 ps, 765 ps"
   skew within a partition and across, 35.9 ps, "36.0 ps, 60.6 ps across", "60 ps, 120 ps"
   hold buffers and delay cells, 1.33%, 5.13%, 7%
   SLVT share, 0.6%, 0.1%, 25%
   partition utilization, 63.0%, , 62% +- 2
   plain channel, , 11.99 um, 12 um
   scan shift on the final netlists, "16 chains, 0 mismatches", "72 chains, 0 mismatches; capture 0 mismatches",
   four-state reset, 0 unknown, 0 unknown, 0
   memory BIST on the final netlists, , "3,981 cycles", "20,000"

Open
----

- The partition's scan_en slew (152 pins at 0.395 ns against 0.32 ns) on the R21 build, from a tree that the
  flow's later moves left with far loads.
- One hop of 26.2 um at the top. The order leaves a few hops of 20 to 24 um at placement where a gap row's
  flops were legalized apart, and the tree's legalization lengthens them by a few um.
- Neither level of the R21 build has had a whole sign-off run that passed; the R19 layouts (tag v1.0) remain
  the last that did.
