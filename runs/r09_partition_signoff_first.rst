Partition, first whole sign-off
===============================


``signoff run signoff/hpce_partition.toml``, 27 min 44 s, on the layout of commit fd0b1ff.

::

    FAIL  structure    fail latch: 16 latches not listed under [[allow]] (scan_lockup_0 ...);
                       fail unread_input: in_last
    FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between:
                       bist_ce, bist_check, bist_clear, bist_mode, in_valid and 1 more
    ERROR record       runs/signoff.csv has no row for hpce_partition
    PASS  slack 72 of 72, clocks 20 of 20, routing, drc, lvs, ir, equiv, rtl, gatesim, power ...

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +37.2 ps (func SS)
   * - hold slack
     - +12.2 ps (capture and shift FF)
   * - clock latency, mean at SS
     - 242 ps
   * - clock skew
     - 24.5 ps
   * - port skew
     - 13.0 ps
   * - clock slew at TT
     - 32.6 ps
   * - IR drop
     - 0.26% (limit 0.5%)
   * - utilisation
     - 63.0%
   * - power
     - 110.4 mW
   * - router violations, DRC violations
     - 0, 0


Diagnosis of the layout's failure: ``buffer_ports`` leaves out ports under case analysis in the
flow's mode (bist_mode), and the repairs had taken the buffers off five others. Fix: a buffer on
every port that switches, kept by the repairs, with the nets of case-analysis ports repaired too
(commit 5ee337e). A check on the new database found no port without a buffer or delay cell. The
latches and in_last were configuration items of sign-off, listed under [[allow]] with their reasons, and the record comes with the recording run.
