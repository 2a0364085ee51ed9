Partition, second whole sign-off: all checks but the record pass
================================================================


``signoff run signoff/hpce_partition.toml``, 24 min 12 s, on the layout of commit 5ee337e (port
buffers), with [[allow]] entries for the lockup latches and in_last.

::

    PASS  structure 7 of 7, electrical 25 of 25, slack 72 of 72, clocks 20 of 20, sdc 38 of 38,
          routing 5 of 5, drc 3 of 3, lvs 7 of 7, ir 2 of 2, equiv, rtl, gatesim, mutants ...
    ERROR record       runs/signoff.csv has no row for hpce_partition
    SIGNOFF FAIL hpce_partition (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - R12
   * - setup slack
     - +37.2 ps
     - +34.2 ps
   * - hold slack
     - +12.2 ps
     - +6.9 ps
   * - port_buffers
     - 6 ports bare
     - pass
   * - cell area
     - 12,867 um2
     - 12,796 um2
   * - power
     - 110.4 mW
     - 110.1 mW


A rerun of the partition's flow from the floorplan gave a byte-identical final DEF and netlist,
so the flow repeats exactly.
