Top, clock tree: trunk, AXI domain and divider
==============================================


Stage reached: 4_cts, WNS -392.6 ps, TNS -718 ps, on the first designed trunk (BUFx12f every 60 um).

::

    clock_trunk_0..7, clock_root: 275 ps from the clk pin to the root output
    u_clock_reset.u_clock_div.u_div_reg/CLK at 653 ps (on a leaf), Q +116 ps, mux +110 ps
    axi_clk at the AXI registers: 1,113 to 1,269 ps (limit 765)

Diagnosis: the divider hung on a leaf, balanced like a register, and the AXI registers were spread
from the plain channel to the southwest corner (x 67 to 309, y 2 to 179 um), toward their pins.
Fixes, one at a time: no rows in the plain channel; the divider hung on the root output after the
tree; the AXI registers, reset synchronizers, divider and mux held in a 60 um box at the middle
of the spine, with the AXI pins centred below it; the trunk at 120 um steps with BUFx16f and its
first buffer at the pin, on wires of twice the width and spacing.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk pin to root
     - 275 ps
     - about 210 ps
   * - clk registers, latest (SS, late derate)
     - 665 ps
     - 627 ps
   * - axi_clk registers (SS)
     - 1,113 to 1,269 ps
     - 610 to 704 ps
   * - 4_cts setup WNS
     - -392.6 ps
     - +2.6 ps


A box holding the whole spine's units was tried and dropped: the placer kept every other cell out
of it (3_place WNS -1,272 ps).
