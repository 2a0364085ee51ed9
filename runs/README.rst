====
Runs
====

Each row is a run of the flow or of sign-off that decided something, in the order they were made. Times are
in ps, setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5% OCV. Overflow is
global-route overflow in tracks and router DRC the detailed router's violations. Area is standard-cell area
in um2. Each record names the failing paths or report lines, the diagnosis and the fix. The figures of the
last sign-off run of each level are kept by sign-off in ``signoff.csv``.

.. csv-table::
   :header: run, level, stage reached, WNS, TNS, hold WNS, overflow, router DRC, area, record

   S1, partition, synthesis, -172 (estimate), , , , , "10,910", `s1_first_synthesis.rst <s1_first_synthesis.rst>`_
   P1, partition, "placement, 216 x 158 um", , , , , , , `p1_partition_outline.rst <p1_partition_outline.rst>`_
   P2, partition, "placement, 229.5 x 167.7 um", +26.2, 0, , , , "12,420", `p1_partition_outline.rst <p1_partition_outline.rst>`_
   T1, top, placement, -87.6, "-9,945", , , , , `t1_top_reset_net.rst <t1_top_reset_net.rst>`_
   R1, partition, global route (failed), +27.4 (tree), 0, , "8,055", , , `r01_partition_global_route.rst <r01_partition_global_route.rst>`_
   R2, partition, detailed route, , , , 234, 3, , `r02_partition_detailed_route.rst <r02_partition_detailed_route.rst>`_
   R3, partition, final, +31.7, 0, +12.4, 0, 0, , `r03_partition_final_hold.rst <r03_partition_final_hold.rst>`_
   R4, top, clock tree, +2.6, , , , , , `r04_top_clock_tree.rst <r04_top_clock_tree.rst>`_
   R5, top, global route, , , , "3,866 then 0", , , `r05_top_global_route.rst <r05_top_global_route.rst>`_
   R6, top, detailed route, , , , 0, "1,156 unreachable pins, then 0", , `r06_top_detailed_route.rst <r06_top_detailed_route.rst>`_
   R7, top, final, , , , 0, 0, , `r07_top_clock_loop.rst <r07_top_clock_loop.rst>`_
   R8, both, final, , , , 0, 0, , `r08_hold_buffers.rst <r08_hold_buffers.rst>`_
   R9, partition, sign-off, +37.2, 0, +12.2, 0, 0, "12,867", `r09_partition_signoff_first.rst <r09_partition_signoff_first.rst>`_
   R10, top, final (flat timing), +4.6, , , 0, 0, , `r10_top_trunk_variants.rst <r10_top_trunk_variants.rst>`_
   R11, both, equivalence, , , , , , , `r11_equivalence.rst <r11_equivalence.rst>`_
   R12, partition, sign-off, +34.2, 0, +6.9, 0, 0, "12,796", `r12_partition_signoff_second.rst <r12_partition_signoff_second.rst>`_
   R13, partition, "sign-off, recorded", +34.2, 0, +6.9, 0, 0, "12,796", `signoff_hpce_partition.txt <signoff_hpce_partition.txt>`_
   R14, top, sign-off, +17.8 (func); -264.7 (shift), , +12.1 (func); -243.7 (shift), 0, 0, "2,542", `signoff_hpce.txt <signoff_hpce.txt>`_
   R15, both, "final, top slack check", +3.9 (top flow); +14.6 (func); +283.9 (shift), 0, +12.4 (top flow); +12.1 (func FF); +12.1 (shift FF), 0, 0, "12,868 and 2,494", `r15_rebuild_shift_timing.rst <r15_rebuild_shift_timing.rst>`_
   R16, both, "sign-off (partition); power and IR (top); own checks", +38.9 (partition); +0.9 (flat), 0, +13.5 (partition); +12.4 (flat FF), 0, 0, "12,868 and 2,494", `r16_baseline.rst <r16_baseline.rst>`_
   R17, both, "sign-off, recorded; own checks", +38.7 (partition); +17.8 (top); -3.0 (flat), 0, +6.8 (partition); +12.4 (top); +12.6 (flat FF), 0, 0, "12,798 and 2,502", `r17_closure.rst <r17_closure.rst>`_
   R18, top, "final, own checks; DRC and IR not yet judged", +2.8 (top flow); -3.4 (flat), 0, +12.6 (top flow); +12.6 (flat FF), 0, 0, "2,502", `r18_m9_pairs.rst <r18_m9_pairs.rst>`_
   R19, both, "release build; sign-off, recorded; own checks", +38.7 (partition); +19.0 (top); +6.3 (flat), 0, +6.8 (partition); +11.1 (top); +11.9 (flat FF), 0, 0, "12,798 and 2,555", `r19_release.rst <r19_release.rst>`_
   R20, both, "make signoff from a clean checkout: sign-off, recorded; own checks; hand-off", +38.7 (partition); +19.0 (top); +6.3 (flat), 0, +6.8 (partition); +11.1 (top); +11.9 (flat FF), 0, 0, "12,798 and 2,555", `r20_make_signoff.rst <r20_make_signoff.rst>`_
   R21, both, "final; own checks; partition sign-off (whole on trial B, electrical and slack on R21)", +36.8 (partition trial B); +26.5 (partition R21); +2.7 (flat top), 0, +12.1 (partition trial B); +10.0 (partition R21); +12.2 (flat FF), 0, 0, , `r21_scan_order.rst <r21_scan_order.rst>`_
   R22, both, "sign-off, recorded; own checks", +40.9 (partition); +34.7 (top); +13.5 (flat), 0, +12.7 (partition); +10.7 (top); +12.1 (flat FF), 0, 0, "12,833 and 2,533", `r22_scan_enable.rst <r22_scan_enable.rst>`_
   R23, top, "final (R22 layout); own clock spread check, 33.8 ps on the tree against a 60 ps bound", , , , , , , `r23_top_clock_skew.rst <r23_top_clock_skew.rst>`_
   R24, both, "release build; partition sign-off; ECO 1 of the top (FIFO_PEAK, IDCODE 2) and its frozen sign-off; own checks on the ECO; DRC on four more draws a level", +40.9 (partition); +34.4 (ECO top); +13.2 (flat), 0, +12.7 (partition); +10.6 (ECO top); +12.1 (flat FF), 0, 0, "12,833 and 2,552", `r24_eco1.rst <r24_eco1.rst>`_
   R25, both, "release 2.0: make signoff from a clean checkout (161 min), sign-off recorded; own checks with spare cells; equivalence; mutant evidence; hand-off", +38.6 (partition); +28.6 (top); +19.2 (flat), 0, +13.4 (partition); +12.2 (top); +12.2 (flat FF), 0, 0, "12,995 and 2,636", `r25_release2.rst <r25_release2.rst>`_
   R26, both, "release 2.1: line data and BIST status mended; top laid out again; make signoff from a clean checkout, sign-off recorded; own checks; equivalence; mutant evidence; hand-off", +38.6 (partition); +39.1 (top); +30.9 (flat), 0, +13.4 (partition); +11.8 (top); +11.9 (flat FF), 0, 0, "12,995 and 2,638", `r26_release2_1.rst <r26_release2_1.rst>`_
   R27, both, "release 2.2: TAP BIST status after a stopped tck; AXI clock mux test input on the root; top laid out again; make signoff from a clean checkout, sign-off recorded; own checks; equivalence; mutant evidence; hand-off", +38.6 (partition); +30.0 (top); +16.7 (flat), 0, +13.4 (partition); +12.5 (top); +12.6 (flat FF), 0, 0, "12,995 and 2,564", `r27_release2_2.rst <r27_release2_2.rst>`_
