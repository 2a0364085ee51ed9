Partition, first global route: overflow in the bank 2 column
============================================================


Stage reached: 5_1_grt (failed, GRT-0116). Placement WNS +26.2 ps, TNS 0, CTS WNS +27.4 ps.

::

    [WARNING GRT-1285] 1518 nets must cross the edge of the area from (131.7, 147.6) to (156.8, 169.8) um,
      but at these settings the router counts 1217 tracks across it ... Macros there: g_bank[2].g_triangle[0]...
    Total overflow 8055 (M3 3229, M5 2353, M6 1971); 4.5% of the die above 100%

Diagnosis: the congestion map (binned from the congestion report) showed overflow only in the
column between the bank 2 SRAM pair, y 128 to 170 um. That column held 4,043 cells against
1,200 to 1,600 in the other three columns, mostly drain logic. Placement ran with ``-skip_io``,
which in this placer also turns off its timing and routability aims, so nothing kept the drain
out of the column. Fix: placement without ``-skip_io``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - GR overflow (tracks)
     - 8055
     - 234 (passes)
   * - longest scan hop
     - 39.2 um
     - 24.9 um
