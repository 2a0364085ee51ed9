First synthesis and sizing
==========================

The first synthesis of ``hpce_partition`` at LANES = 4, with the mission-mode constraints at 640 ps, gave the
figures below. The top was synthesized with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - SRAM area (um2)
   * - ``hpce_partition``
     - 70,058
     - 17,446
     - 10,910
     - 11,236
   * - ``hpce`` (own logic)
     - 9,796
     - 3,679
     - 1,562
     - 5,504

The four row lanes take about 41,000 of the partition's cells, the fold writer 9,400 and the drain 5,500. With
four partitions the block has about 290,000 cells against the 324,000 of the first estimate. LANES is at the
top of its range, so the block is smaller than planned, and nothing was added to reach a size. The
specification's planned size is corrected to the measured one.

Synthesis estimated a miss of 172 ps on one path of the row lane (``chunk_remainder_a`` to ``row_update_b``),
which placement repair closed. Because a far miss relaxes the whole clock in synthesis, the lane's input mask
and mirror were moved ahead of the register that feeds the network. Later RTL rounds brought the partition to
65,834 cells at the same number of registers.
