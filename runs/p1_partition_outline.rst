Partition outline
=================

The plan sized the partition at about 216 x 158 um for 62% utilization. The first placement at that outline
held 12,420 um2 of cells, scan flops and repair buffers included, next to 11,236 um2 of SRAM and the taps, and
came out at 70% utilization.

The core was re-derived from the placed area: 12,420 um2 of cells and 11,400 um2 of SRAMs and taps at 62% need
38,420 um2 of core, which at the plan's aspect ratio is 229.5 x 167.7 um. The second placement at that size
met the target.

.. list-table::
   :header-rows: 1

   * - figure
     - plan outline
     - resized
   * - core (um)
     - 216 x 158
     - 229.5 x 167.7
   * - utilization
     - 70%
     - 62.1%
   * - placed setup WNS (ps)
     -
     - +26.2

The top outline follows from the partition: two partitions and an 11.9 um plain channel wide, two
partitions and a 48 um spine high, and the west and east strips fill the width that the 1.5:1 ratio gives
(die 584.8 x 389.9 um at this run).
