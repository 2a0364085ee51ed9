Partition, first detailed route: M4 spacing between back-to-back SRAMs
======================================================================


Stage reached: 5_2_route, 3 router violations, all ``Metal Spacing`` on M4 at x = 58.41, 115.76,
173.10 um over the whole SRAM height. Diagnosis: neighbouring pairs stood flush, and their M4
obstructions abutted. Fix: a 0.54 um gap between pairs. After: 0 violations. Routing took 7 s.
