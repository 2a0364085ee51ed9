Top placement: one reset net across the die
===========================================

The first placement of the top missed setup by 87.6 ps (TNS -9,945 ps).

::

    u_clock_reset.u_core_reset_sync.stage[1] -> reset bypass gates -> u_client_fifo.reset
    u_clock_reset.u_core_reset_sync.stage[1] -> ... -> u_output_sequencer.line_data[*]

The core reset synchronizer drove one synchronous reset net to every unit of the top, from the west strip to
the east strip, and about 500 ps of the path was buffering. A second path, from the BIST result to the AXI read
data, missed by 58 ps on the long wire from the spine.

The fix was in the RTL: each unit now takes the reset into a local register of its own, so that the long
net has a cycle to itself, and the flags and counts of the FIFO, client interface and sequencer are taken from
registered values.
