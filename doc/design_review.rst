=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row is a case that
failed on the plan as first written, with the fix that the specification now carries and the test or run that
covers it. Cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A rotation of banks gives each lane 128 slots of a bank in 512 cycles, but lane 3 reads banks 0 and 3
       256 times each, so the pass takes 1,024 cycles and the latency at line rate grows to about 2,110
       cycles.
     - serious
     - A fixed table of four 128-cycle phases, each a permutation of the banks (specification, Row work).
     - An assertion in the partition RTL that no two lanes request one bank in one cycle, and the frame
       latency of the workload run.
   * - The corner unit sees each row only as the write-back shifts it out, so bank 0's corner words end at
       cycle 547 and the write-back takes 548 cycles.
     - moderate
     - The corner unit takes two rows a cycle from the heads of the rotating accumulators and is complete at
       about cycle 258, before bank 0 reaches word 18 at cycle 476.
     - The frame latency of the workload run; the write-back length in the partition's own simulation.
   * - With LANES = 3, four block rows over three lanes leave one lane with two, so the pass takes 1,024
       cycles.
     - moderate
     - LANES is 4; the other values are not built.
     - The cell count of the first synthesis, in the run records.
   * - The client FIFO's two single-port banks collide at even occupancy. With the read winning, the FIFO
       settles at 2/3 of a beat a cycle and a frame takes 711 cycles.
     - serious
     - The write wins and the read waits one cycle, which makes the occupancy odd again.
     - The client FIFO bench (``make check-fifo``), which reaches the collision in both banks, up to 16 words
       below full, and checks every word read. The top's runs do not reach it, because the FIFO never holds
       two words there, but the run with the client at one beat a cycle shows no beat lost at 511 cycles a
       frame.
   * - BIST started over JTAG while a partition fills a triangle: the fold writer and BIST both want a bank,
       so either a good SRAM fails or a frame word is lost.
     - serious
     - A BIST start is a request. The client stops at the next frame boundary, the block empties, and a mux in
       each SRAM wrapper gives the SRAM to BIST. The FIFO and triangle states are cleared afterwards.
     - The testbench run that starts BIST through the TAP in mid-traffic.
   * - Reset synchronizers on the scan chains reset the design in shift when a 0 reaches their last stage.
     - serious
     - While ``test_mode`` is 1 the reset wrappers pass the reset ports straight through.
     - The scan shift simulation through every chain with a random stream, on the final netlists
       (``check-scan-hpce``), clean through all 72 chains in runs R22 and R24.
   * - One test clock mux cannot serve shift and capture: on ``test_mode`` the AXI domain is captured at 640 ps,
       and on ``scan_en`` with the divider on a chain it gets an extra edge.
     - serious
     - The mux selects on ``scan_en``. The divide-by-two register is off the chains and held cleared while
       ``scan_en`` is 1, and ``scan_en`` changes only with ``clk`` stopped low.
     - The capture-mode constraints, which time the AXI domain at 1,280 ps; a load, capture and unload
       simulation of the AXI domain on the final netlist (``check-scan-hpce``), with no mismatch in runs R22
       and R24.
   * - ``rst_n`` alone clears the divider, so ``axi_aclk`` gets a 0.2 ns high phase and then stops for the
       whole core reset.
     - serious
     - A power-on reset for the divider, asserted only while ``rst_n`` and ``axi_aresetn`` are both low.
     - The testbench run that asserts ``rst_n`` alone during AXI traffic, with an assertion on the period of
       ``axi_aclk``.
   * - The partition's cell area was underestimated: the accumulator bits alone take 70% of it, and the
       partition would be at 68% utilization.
     - serious
     - The partition is sized from about 10,000 um2 of cells, and the outline from the first synthesis.
     - The first synthesis' cell area in the run records, and the floorplan check of partition utilization.
   * - The synchronizer that carries ``test_mode`` into ``clk`` is on a chain. Shifting a 0 into it turns test
       mode off in mid-shift, and the clock gates and reset wrappers then corrupt the load.
     - serious
     - The ``test_mode`` and BIST request synchronizers are left off the chains, as the divide-by-two register
       is.
     - The top's scan shift simulation on the final netlist, with ``test_mode`` set through the TAP.
   * - After ``rst_n`` alone in mid-frame, the client sends the rest of the frame. Counting beats misaligns
       every later frame, and ending the frame at ``client_last`` leaves a partition waiting for beats.
     - serious
     - ``client_last`` ends every frame. A short frame is padded with zero beats and a long one is cut at 474
       beats, and both are counted.
     - The testbench runs for ``client_last`` early and late and for ``rst_n`` in mid-frame.
   * - A BIST run requested while the client has stopped in mid-frame never starts, because the frame boundary
       never comes.
     - serious
     - The wait for the boundary is bounded at 4,096 cycles. The frame in progress is then closed as a short
       frame, and client beats are discarded after the run up to the next ``client_last``.
     - The testbench run that requests BIST with the client stopped in mid-frame.
   * - Clock gates opened by ``test_mode`` stay open in capture, so a fault in their functional enables escapes
       the scan patterns.
     - serious
     - The clock gates' test enable is ``scan_en``.
     - The structure of the clock gate wrapper and the scan shift simulation.

Cases that held
===============

The fold stores every bit of the triangle once (130,816 bits). With the parity positions at zero during the
pass and the corner computed from the row parities, every row is a codeword and the array is symmetric with a
zero diagonal; the reference model checks this on every frame that it encodes. Each bank is read 512 times a
pass. Two triangles suffice, because a triangle is held for at most about 2,800 cycles and is needed again
about 3,300 cycles later at the earliest. At line rate the in-order sequencer leaves no gap. The partition's
575 pins fit its pin edge, and the top's pins fit its edges. The SRAM read path has about 380 ps left after
the derated access, and a registered request about 505 ps.

Open after the review: the insertion delay over the path from the southwest corner to the far registers of
the northeast partition, and the split of the IR-drop limit between the levels, were left to the layout. The
insertion delay is measured by the project's clock check on each final layout (560.2 ps against 645 ps in
run R19), and the top's grid is derived from the workload's current in the specification, section Power
grid, and measured by sign-off's IR check.
