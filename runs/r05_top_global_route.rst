Top, global route: overflow at the die edge under partition 3
=============================================================


Stage reached: 5_1_grt (failed). Horizontal overflow of 3,866 tracks, all in the 0.57 um gcell
row at the die edge, x 440 to 560 um. Diagnosis: repair buffers on the scan pin nets were
legalized from over the partition to the east strip, and their wires ran along the die edge
under the partition. Fix: a corridor of rows 5.4 um high under the south partitions. After: the
global route passes with no overflow.
