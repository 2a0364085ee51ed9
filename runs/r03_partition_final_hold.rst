Partition, first final report: hold read without wires
======================================================


The first ``6_final`` read hold -35.0 ps, TNS -1138 ps. ``STA-9772`` showed the timer had no
parasitics: extraction does not reach the timer until its SPEF is read back. With ``read_spef``,
and hold repaired on extracted wires after routing (with rerouting of the touched nets):

.. list-table::
   :header-rows: 1

   * - figure
     - 5_2_route before
     - 6_final after
   * - setup WNS
     - +31.7 ps
     - +31.7 ps
   * - hold WNS
     - -35.0 ps (no wires)
     - +12.4 ps
   * - router violations
     - 0
     - 0
