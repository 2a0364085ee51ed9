Top, shorter clock insertion: three trunk variants
==================================================


Flat timing of both levels (the project's clock check, func, SS) on the routed top:

.. list-table::
   :header-rows: 1

   * - trunk
     - pin to root output
     - latest register (flat)
     - setup WNS (flow)
   * - BUFx16f every 120 um, M2 to M7
     - 250.7 ps
     - (top only) 627 ps
     - +7.6 ps
   * - BUFx16f every 120 um, M6 and M7
     - 237.5 ps
     - 629.0 ps
     - +4.6 ps
   * - CKINVDCx20 every 120 um, M6 and M7
     - 257.0 ps
     - 652.3 ps (miss)
     - -23.1 ps
   * - BUFx16f every 200 um, M6 and M7
     - 
     - 641.0 ps
     - +5.3 ps


The inverters' input capacitance slowed every stage, the clock port's slew went to 53 ps, and
their trunk was slower. The 200 um steps cost more in wire than they saved in stages. The
buffer trunk at 120 um on M6 and M7 stays. Skew across the four partitions read 33 to 38 ps
(limit 120), inside each 29.8 ps (limit 60).
