R20: make signoff from a clean checkout
=======================================

A clean clone of commit a8c8ef0, beside the project's other checkouts and with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in one call (7,858 s). It built both levels to GDS, ran the whole
sign-off of the partition and then of the top, the project's own checks on the final layouts and the
hand-off views:

.. code-block:: text

   SIGNOFF PASS hpce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   MISS longest flop-to-flop hop 42.5 um (in_data_q[51] to g_lane[3].u_lane.g_rows[1].g_row[28].value[8]), 3 hops over 25 um
   MISS longest flop-to-flop hop 246.2 um (u_distributor.west_data[124] to u_output_sequencer.west_data[117]), 10 hops over 25 um
   scan shift, top: 72 chains, 4492 cycles, 0 mismatches
   bist, netlist: pass in 3981 cycles, limit 20000
   hand-off: 26 files in build/handoff, commit a8c8ef0d8f33, clean tree

The figures that sign-off recorded are those of R19 to the last digit, so ``signoff.csv`` did not change,
and every own check gave R19's figures. The target exits with 2, because the scan-hop check misses at both
levels; every other check passes. The hand-off manifest names the commit, a clean tree, and both sign-off
runs as PASS and as the runs that judged the views.
