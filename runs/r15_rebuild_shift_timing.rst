R15: rebuild of both levels and shift-mode timing at the top
============================================================

Both levels were built again from synthesis to GDS on a new machine, with the same flow settings and the
shift mode timed beside the mission mode for hold repair from the clock tree on. The flow's own figures:

.. csv-table::
   :header: level, stage, WNS, hold WNS, cells, cell area, hold buffer area, scan hops over 25 um at placement

   partition, final, +32.6, +13.7, "75,053", "12,867.9", 1.83%, "2 (longest 45.4 um)"
   top, final, +3.9, +12.4, "16,575", "2,493.9", 5.50%, "10 (longest 410.1 um)"

Sign-off's slack check then ran alone on the rebuilt top (``--only slack,ir``). Every mode and corner passed,
116 items in all, and the two rows that listed the shift-mode misses of R14 were taken out of the pending list:

.. code-block:: text

   pass  setup/func/SS           0.014613 ns, s_axi_araddr[9] to u_axi_regs.ar_word[7]$_DFFE_PP_/D
   pass  hold/func/FF            0.012102 ns, u_axi_regs.r_data[12]$_DFFE_PP_/QN to u_axi_regs.r_data[10]$_DFFE_PP_/SI
   pass  output_setup/shift/SS   0.28391 ns, u_partition1/scan_out[12] to scan_out[28]
   pass  hold/shift/SS           0.036282 ns, u_axi_regs.r_data[12]$_DFFE_PP_/QN to u_axi_regs.r_data[10]$_DFFE_PP_/SI
   fail  pending/output_setup/shift/*   nothing fails under the pending row: remove the row
   fail  pending/hold/shift/*           nothing fails under the pending row: remove the row

.. csv-table::
   :header: figure, R14, R15

   shift setup at SS (scan_out), -264.7 ps, +283.9 ps
   shift hold at SS, -243.7 ps, +36.3 ps
   shift hold at FF, -157.0 ps, +12.1 ps
   func setup at SS, +17.8 ps, +14.6 ps
   func hold at FF, +12.1 ps, +12.1 ps

The IR check of the same run did not give a figure, because it reads the partition's sign-off report,
which is made only by a whole sign-off run of the partition, and none was run on this build. The rest of
sign-off was not run on the rebuilt layouts, nor were the project's own checks (flat timing, insertion
delay, skew, chains and hops), so their figures in the README still come from R13 and R14.
