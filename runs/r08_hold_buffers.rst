Hold buffers at the top: 7.16% of cell area
===========================================


1,315 of 2,135 hold buffers sat on the 258 client input bits. Their input delay counts from the
mean clock arrival, and with a 600 ps tree the 5% early and late derates leave about 40 ps to pad
at the fast corner. Fix: the kit's delay cells (HB1xp67 to HB4xp67), which the platform bars,
are freed for hold repair once the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top hold buffers
     - 2,135, 7.16% of cell area
     - 1,730, 4.81%
   * - partition hold buffers
     - 4,402, 2.71%
     - 3,665, 1.77%
