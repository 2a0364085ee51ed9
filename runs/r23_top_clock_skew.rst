R23: skew among the top's own clk registers
===========================================

The clock check of the R22 layout notes a skew of 309.3 ps over the top's 3,496 own ``clk`` registers, with
no limit. This run breaks that figure down on the release build of commit b49e99c's sources (the R22 layout,
rebuilt in ``build/``). The top is timed flat with its four partitions in the mission mode, setup at SS with
the routed top's SPEF and hold at FF, and the registers' places and the clock wiring are read from the final
DEF. ``make check-clock-spread-hpce CHECK_STAGE=6_final`` runs it in 45 s and writes the tables by unit,
region and 50 um bin to ``build/checks/hpce/clock_spread.log``.

Breakdown
---------

The whole 309.3 ps is one register. The divide-by-two register ``u_clock_reset.u_clock_div.u_div_reg`` is
clocked from the root output at 221.5 ps, while the other 3,495 registers lie between 497.0 and 530.8 ps
(33.8 ps). Since R4 the flow hangs the divider on the root after the tree is built, so that the
divided clock passes the register, the clock mux and a tree of its own and still reaches the AXI registers
within 765 ps (659.1 ps on this layout). Its own paths are timed with that arrival and meet.

Times are clock arrivals in ps, the late ones at SS and the early ones at FF, as setup and hold use them.

.. csv-table::
   :header: group, registers, SS late, FF early

   "every ``clk`` register", "3,496", 221.5 to 530.8, 142.8 to 311.1
   "divide-by-two register, on the root output", 1, 221.5, 142.8
   "``clk`` registers on the tree", "3,495", 497.0 to 530.8, 292.7 to 311.1
   "``u_distributor``, earliest unit", 817, 497.0 to 512.7, 292.7 to 304.3
   ``u_bist_controller``, 213, 497.5 to 511.9, 293.1 to 303.7
   ``u_client_if``, 290, 498.2 to 511.4, 293.7 to 303.5
   ``u_client_fifo``, 869, 499.1 to 511.4, 293.6 to 302.6
   "``u_clock_reset``, without the divider", 6, 500.6 to 506.9, 295.7 to 300.1
   "``u_sync_bist_req``, ``u_sync_test_mode``", 4, 499.2 to 511.8, 295.4 to 303.5
   ``u_counters``, 225, 501.6 to 522.8, 296.9 to 310.7
   "``u_output_sequencer``, latest unit", "1,071", 502.2 to 530.8, 295.6 to 311.1
   "west strip (x below 78.5 um)", "1,331", 499.7 to 511.4, 293.6 to 303.2
   "spine (y 176.3 to 224.4 um)", "1,937", 497.0 to 530.8, 292.7 to 311.1
   "east strip (x above 553.8 um)", 227, 517.7 to 526.3, 297.5 to 302.6
   "spine, x 200 to 250 um, earliest bins", 176, 497.0 to 501.4, 292.7 to 296.6
   "spine, x 450 to 500 um and y 150 to 200 um, latest bin", 253, 513.9 to 530.8, 295.6 to 311.1
   "west branch, below ``clkbuf_1_0__f_clock_root_out``", "2,659", 497.0 to 525.0, 292.7 to 311.1
   "east branch, below ``clkbuf_1_1__f_clock_root_out``", 836, 517.7 to 530.8, 295.6 to 302.6
   "``axi_clk`` registers (``u_axi_regs`` and 4 of ``u_clock_reset``)", 138, 639.6 to 659.1, 346.4 to 357.3

The TAP's registers are on ``tck`` and are not among them. The earliest register on the tree is
``u_distributor.east_data[195]`` at (241.8, 200.7) um and the latest ``u_output_sequencer.east_data[45]`` at
(471.3, 182.1) um. Both share the trunk, the root and ``clkbuf_0_clock_root_out`` (SS late 243.9 ps), below
which the tree splits into a west and an east branch. Wire is the routed length of each stage's output net
and hop the distance to the next stage, in um:

.. code-block:: text

   level stage                           cell                at                SS late FF early net wire  hop
       7 clkbuf_0_clock_root_out         BUFx16f_ASAP7_75t_SL (347.1, 196.7)     243.9    154.2    229.8 145.1
       8 clkbuf_1_0__f_clock_root_out    BUFx12f_ASAP7_75t_L (202.2, 197.0)      298.1    188.4     66.2  23.3
       9 clkbuf_2_0_0_clock_root_out     BUFx12f_ASAP7_75t_L (181.7, 194.3)      332.5    205.6    188.2  85.1
      10 clkbuf_3_1_0_clock_root_out     BUFx12f_ASAP7_75t_L (257.5, 203.4)      376.3    229.3    179.8  78.5
      11 clkbuf_4_3_0_clock_root_out     BUFx8_ASAP7_75t_L   (197.6, 222.1)      421.6    254.1     40.8  41.7
      12 clkbuf_5_5__f_clock_root_out    BUFx12f_ASAP7_75t_L (225.6, 208.3)      454.6    270.1     89.9  25.0
      13 clkbuf_leaf_58_clock_root_out   BUFx12f_ASAP7_75t_L (240.6, 198.3)      496.0    292.5     50.9   3.6

       7 clkbuf_0_clock_root_out         BUFx16f_ASAP7_75t_SL (347.1, 196.7)     243.9    154.2    229.8  82.7
       8 clkbuf_1_1__f_clock_root_out    BUFx8_ASAP7_75t_L   (429.5, 196.4)      298.9    182.5    149.6  33.2
       9 clkbuf_2_1_0_clock_root_out     BUFx4_ASAP7_75t_L   (446.0, 179.7)      352.8    211.5     17.4  18.0
      10 clkbuf_3_2_0_clock_root_out     BUFx12f_ASAP7_75t_L (461.8, 181.8)      376.5    223.8     33.2  33.8
      11 clkbuf_4_5_0_clock_root_out     BUFx4_ASAP7_75t_L   (486.5, 191.0)      411.3    241.8     20.6  10.8
      12 clkbuf_5_10_0_clock_root_out    BUFx4_ASAP7_75t_L   (479.7, 187.0)      447.8    259.7     17.0  17.7
      13 clkbuf_6_2__f_clock_root_out    BUFx12f_ASAP7_75t_L (494.5, 189.9)      484.1    276.7    110.0  27.6
      14 clkbuf_leaf_98_clock_root_out   BUFx12f_ASAP7_75t_L (476.0, 180.8)      527.5    298.7     38.3   6.0

Levels 1 to 6 are the five trunk buffers and the root, the same for every register (root output 218.0 ps at
SS, 139.8 ps at FF).

Cause
-----

The 33.8 ps left on the tree was not intended. The tree builder's log of this build reports the tree as
balanced, with no skew spent on timing within its 30 ps bound, and expects 31.3 ps as built and up to
22.1 ps more from routing. No top register hangs on the taps for the partition clock pins, which are leaves
of their own at level 9 of the two level-8 buffers (325.6 to 336.9 ps at SS), and the top has no clock gate.
The 191 clock buffers are the same cells in the same places in the clock-tree and the final DEF, so no
later repair changed the tree.

The spread comes from the two branches below the root, which are unequal. From
``clkbuf_0_clock_root_out`` the west branch runs 350 to 513 um of hops to its registers through 13 stages,
87 of its 91 buffers BUFx12f. The east branch is shorter (199 to 316 um) but has one stage more, and a BUFx4
at level 9 ahead of every east register, with two more on some of its paths over hops of 11 to 18 um. It
arrives 17 ps after the west on average at SS (522.8 against 505.9 ps). Over the tree the arrival correlates
with the stage count (+0.86) and against the wire length (-0.72). At FF the small buffers lose less, and the
east branch falls inside the west one's range. The latest early arrivals at FF are then two BUFx8 leaves of
the west branch, ``clknet_leaf_81_clock_root_out`` (``u_output_sequencer``) and
``clknet_leaf_68_clock_root_out`` (``u_counters``), at 311.1 and 310.7 ps. The registers on one leaf lie
within 3.8 ps of each other at SS. The root buffer was legalized 30 um east of its planned place at the
centre (x 316.1 um), where the plain channel has no rows, which lengthens the west branch and shortens the
east one.

ECO region
----------

The FIFO_PEAK register will take 10 flops in ``u_counters`` on ``clk``, fed from
``u_client_fifo.occupancy`` and read by ``u_axi_regs.r_data`` on ``axi_clk``. The leaf nets that clock
these registers now:

.. csv-table::
   :header: leaf nets, clock, place of the leaf buffers, registers, SS late, SS early, FF early, FF late

   "``clknet_leaf_40``, ``41`` (``u_client_fifo.occupancy``)", clk, "x 90.5 to 96.1, y 199", 72, 503.7 to 505.9, 437.6 to 439.0, 297.4 to 299.0, 341.0 to 343.3
   "``clknet_leaf_63``, ``64``, ``65``, ``67`` (``u_counters``)", clk, "x 277.1 to 282.5, y 185 to 200", 138, 509.5 to 512.0, 444.1 to 445.8, 301.9 to 303.7, 345.1 to 347.6
   "``clknet_leaf_68`` (``u_counters``)", clk, "(348.5, 203.4)", 18, 521.6 to 522.8, 455.2 to 456.1, 309.7 to 310.7, 353.8 to 355.1
   "``clknet_leaf_69`` to ``76`` (``u_counters``)", clk, "x 352.3 to 372.7, y 185 to 219", 225, 500.6 to 509.9, 436.8 to 443.2, 296.6 to 301.3, 338.8 to 345.1
   "``clknet_leaf_0``, ``3``, ``4`` of ``net5571`` (``u_axi_regs.r_data``)", axi_clk, "x 283.5 to 285.6, y 179 to 190", 29, 648.2 to 654.1, 567.7 to 573.0, 346.9 to 350.0, 395.7 to 399.2
   "``clknet_leaf_11`` to ``14`` of ``net5571`` (``u_axi_regs.r_data``)", axi_clk, "x 346.5 to 349.3, y 180 to 190", 53, 648.3 to 653.2, 568.0 to 573.2, 347.1 to 350.5, 395.9 to 399.5

``clknet_leaf_`` stands for ``clknet_leaf_N_clock_root_out`` on ``clk``. A new flop on one of these leaves
inherits its arrival. With the clock uncertainty and the common path pessimism removed, the worst pairs of
today's registers give:

.. code-block:: text

   u_client_fifo.occupancy to u_counters, setup at SS: 593.0 ps for clock to output, logic and setup time (launch +27.0 ps after capture, common point clkbuf_2_0_0_clock_root_out; ...)
   u_client_fifo.occupancy to u_counters, hold at FF: the data must take 36.5 ps beyond the hold time (capture +28.5 ps after launch; ...)
   u_counters to u_axi_regs.r_data, setup at SS: 692.2 ps for clock to output, logic and setup time (launch -72.2 ps after capture, common point clock_root; ...)
   u_counters to u_axi_regs.r_data, hold at FF: the data must take 90.1 ps beyond the hold time (capture +82.1 ps after launch; ...)
   existing worst path u_counters.* to u_axi_regs.r_data*, setup at SS: slack +84.4 ps (u_counters.count[2][9]$_SDFFE_PP0P_/QN to u_axi_regs.r_data[9]$_DFFE_PP_/D)
   existing worst path u_counters.* to u_axi_regs.r_data*, hold at FF: slack +64.8 ps (u_counters.count[1][26]$_SDFFE_PP0P_/QN to u_axi_regs.r_data[26]$_DFFE_PP_/D)

The path from the occupancy register into FIFO_PEAK sees at most about 28 ps of skew, which the 640 ps
period easily takes, but it runs along the spine from x 94 um to the counters at x 278 to 364 um, so its
wire and buffers set its delay. The read path into ``r_data`` is captured 72 to 82 ps after launch, because the
divided clock passes the divider, the mux and its own tree. That helps setup and asks hold repair for about
90 ps of delay at FF, as on the counters' read paths today, whose worst hold path carries three hold cells and
meets by 64.8 ps. ``clknet_leaf_68`` is the latest ``u_counters`` leaf at both corners, 10 to 22 ps after
the other counter leaves at SS and 6 to 16 ps at FF. A flop hung there gains that much setup on the occupancy
path and loses it on the read path, and the other way round for hold.

Bound
-----

The skew among the top's own ``clk`` registers on the tree is now bounded at 60 ps, at SS and at FF, with
the divider left out (specification, section Clock tree). The bound is the partition's limit, and it lies above
the 53.4 ps that the tree builder forecasts for this tree. ``make check-clock-spread-hpce`` checks it.

.. code-block:: text

   pass skew among the top's own clk registers on the tree, SS late arrivals: 33.8 ps over 3495 registers, u_distributor.east_data[195]$_DFF_P_ to u_output_sequencer.east_data[45]$_DFF_P_ (limit 60 ps)
   pass skew among the top's own clk registers on the tree, FF late arrivals: 21.3 ps over 3495 registers, u_distributor.east_data[234]$_DFF_P_ to u_output_sequencer.west_data[55]$_DFF_P_ (limit 60 ps)

With ``TOP_SKEW_LIMIT=30`` on the command line the check fails, as it should:

.. code-block:: text

   MISS skew among the top's own clk registers on the tree, SS late arrivals: 33.8 ps over 3495 registers, ... (limit 30 ps)
   clock spread of the top: 1 misses
   make: *** [checks.mk:172: check-clock-spread-hpce] Error 1

Not checked
-----------

- Only the mission mode and the rising edges were measured. Shift, capture, memory test and JTAG, the
  falling edges and the TT corner were not.
- The four FIFO SRAMs are not registers and are outside the bound. Three are clocked at 509.6 to 512.3 ps at
  SS, but ``u_client_fifo.g_bank[1].g_half[1]`` is clocked at 544.9 ps, 14 ps after the latest register,
  on the buffer placed beside ``clkbuf_leaf_15_clock_root_out``. Its paths were not looked at.
- The ECO margins are clock figures from today's registers. No path through the new flops was timed, since
  there is no ECO netlist yet.
- The tree was not rebuilt, so nothing shows whether a root in the centre or a balanced east branch would
  lower the 33.8 ps. The tree builder's forecast comes from its own estimate before routing, and it counts the
  partition pins with their views' latency.
- The partitions' own registers were not broken down again. The existing clock check covers them (27.0 ps
  within a partition, 38.3 ps across).
