===============================
Zafran-HPCE interface
===============================

This is what is seen at the ports and registers of ``hpce`` and of its partition ``hpce_partition``. Formats
of frames and payload are given in the specification, sections Frame and code and Fold.

Ports of hpce
=============

All signals are active high unless their name ends in ``_n`` or ``n``. Inputs and outputs on ``clk`` are
registered at the block boundary.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.5625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``client_valid``
     - in
     - 1
     - ``clk``
     - a payload beat is offered
   * - ``client_ready``
     - out
     - 1
     - ``clk``
     - the beat is accepted when valid and ready are both 1
   * - ``client_data``
     - in
     - 256
     - ``clk``
     - payload beat
   * - ``client_last``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``line_valid``
     - out
     - 1
     - ``clk``
     - a line beat; high for 511 consecutive cycles a frame
   * - ``line_first``
     - out
     - 1
     - ``clk``
     - first beat of a frame
   * - ``line_last``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``line_data``
     - out
     - 256
     - ``clk``
     - line beat; zero while ``line_valid`` is 0
   * - ``s_axi_*``
     - in/out
     -
     - ``axi_aclk``
     - AXI4-Lite slave, 12-bit byte address, 32-bit data; ``awprot`` and ``arprot`` are ignored
   * - ``axi_aclk``
     - out
     - 1
     -
     - the AXI clock, ``clk`` divided by two
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI reset
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - JTAG
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - JTAG, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - ``clk``
     - scan channels: 16p to 16p + 15 for partition p, 64 to 71 for the top

Client stream
-------------

A beat transfers when ``client_valid`` and ``client_ready`` are both 1 at a rising edge of ``clk``.
``client_valid`` must not wait for ``client_ready``. ``client_ready`` is low during ``rst_n``, while a short
frame is padded, while the client FIFO is full, while a BIST run owns the block, and whenever accepting a beat
could break the latency bound (specification, section Latency and pacing). A frame ends at ``client_last``.

Line stream
-----------

``line_valid`` is high for exactly 511 consecutive cycles for each frame, with ``line_first`` on the first and
``line_last`` on the last beat. There is no backpressure. While frames are ready, the next frame's first beat
follows the previous frame's last beat in the next cycle. The last beat of every frame leaves within 2,300
cycles of the frame's last client beat.

Ports of hpce_partition
=======================

Every input and output is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, already synchronized to ``clk``; acts synchronously
   * - ``in_free``
     - out
     - 1
     - a triangle is free and no fill is in progress
   * - ``in_valid``
     - in
     - 1
     - a payload beat of the frame being filled
   * - ``in_last``
     - in
     - 1
     - with the 474th beat of a frame
   * - ``in_data``
     - in
     - 256
     - payload beat
   * - ``out_ready``
     - out
     - 1
     - an encoded frame waits for its drain
   * - ``out_start``
     - in
     - 1
     - one-cycle pulse: drain the oldest encoded frame
   * - ``out_valid``, ``out_first``, ``out_last``
     - out
     - 1
     - line beat framing
   * - ``out_data``
     - out
     - 256
     - line beat; zero while ``out_valid`` is 0
   * - ``bist_mode``
     - in
     - 1
     - the SRAMs belong to the BIST port
   * - ``bist_ce``, ``bist_we``
     - in
     - 1
     - BIST command: access, write
   * - ``bist_addr``
     - in
     - 8
     - BIST address
   * - ``bist_data``
     - in
     - 1
     - pattern bit, written to all 128 bits and expected on a checked read
   * - ``bist_check``
     - in
     - 1
     - with a read: compare the read data with ``bist_data``
   * - ``bist_clear``
     - in
     - 1
     - clear the sticky fail bits
   * - ``bist_fail``
     - out
     - 8
     - sticky fail bit 4t + k of triangle t, bank k
   * - ``test_mode``
     - in
     - 1
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

A frame is exactly 474 beats, with ``in_last`` on the last one, and beats may have gaps. The top starts a frame
to a partition only while its ``in_free`` is 1. After ``out_start`` the partition sends 511 beats on consecutive
cycles, starting a fixed number of cycles after the pulse that is the same for every partition, so the top can
start the next drain 511 cycles after the previous one.

Registers
=========

The registers are on the AXI4-Lite port, at byte offsets of a 4 KiB window. Counters count in the ``clk``
domain, wrap at 2^32, and are cleared by ``rst_n`` and by CLEAR_COUNTERS.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x48504345
   * - 0x004
     - CONFIG
     - RO
     - bits 3:0 lanes per partition (4), bits 7:4 partitions (4), bits 31:16 D_FIXED (1,600); reads
       0x06400044
   * - 0x008
     - CONTROL
     - RW
     - bit 0 CLEAR_COUNTERS: writing 1 (with ``wstrb[0]``) clears FRAMES_IN, FRAMES_OUT, SHORT_FRAMES,
       LONG_FRAMES and FIFO_PEAK; reads as 0
   * - 0x00C
     - STATUS
     - RO
     - bit 0 BIST busy, bit 1 BIST done, bit 2 BIST pass, bit 3 ``test_mode``, bit 4 ``client_ready``; done and
       pass are cleared when a run starts, and pass is set together with done
   * - 0x010
     - FRAMES_IN
     - RO
     - frames committed to the FIFO (a short frame counts after its padding)
   * - 0x014
     - FRAMES_OUT
     - RO
     - frames sent on the line, counted at the edge that ends the cycle in which ``line_last`` is 1
   * - 0x018
     - SHORT_FRAMES
     - RO
     - frames completed with zero beats, counted at the short ``client_last`` or at a BIST timeout
   * - 0x01C
     - LONG_FRAMES
     - RO
     - frames whose beats past the 474th were discarded, counted once a frame
   * - 0x020
     - BIST_FAIL_LO
     - RO
     - sticky fail bits of SRAMs 0 to 31
   * - 0x024
     - BIST_FAIL_HI
     - RO
     - bits 3:0 sticky fail bits of SRAMs 32 to 35
   * - 0x028
     - BIST_CYCLES
     - RO
     - ``clk`` cycles of the last BIST run, 16 bits, stops at 65,535
   * - 0x02C
     - SCRATCH
     - RW
     - 32 bits with no function
   * - 0x030
     - FIFO_PEAK
     - RO
     - bits 9:0 the highest client FIFO occupancy since ``rst_n`` or CLEAR_COUNTERS, in 256-bit words
       (0 to 512); bits 31:10 read as 0

SRAM n is triangle t, bank k of partition p for n = 8p + 4t + k. SRAM 32 + 2b + h of the client FIFO is bank b,
half h (h = 0 holds bits 127 to 0).

Bits that the table does not name read as 0 and ignore writes. After ``rst_n`` the counters, FIFO_PEAK, STATUS
bits 2:0, BIST_FAIL_LO, BIST_FAIL_HI and BIST_CYCLES read 0, also after a finished BIST run. CONTROL and
SCRATCH reset to 0 with ``axi_aresetn``.

FIFO_PEAK is new in release 1.2. In earlier releases offset 0x030 is unmapped. The IDCODE version is 1 in
releases 1.0 and 1.1, 2 in release 1.2 and 3 in releases 2.0 to 2.2.

Writes honour ``wstrb``. A read or write of an unmapped offset, and a write to a read-only register, give
SLVERR and have no effect (a read returns 0). The read and write channels are independent, and the write
address and data may arrive in either order. Each channel takes one access at a time: ``awready`` and
``wready`` stay low until the write response is taken, and ``arready`` until the read data is taken. A write
takes effect in the cycle after both its address and data are held, and ``bvalid`` follows. When a read and a
write of the same register are accepted in the same cycle, the read returns the value from before the write.
Address bits 1:0 are ignored.

FIFO_PEAK
---------

The occupancy of the client FIFO in a ``clk`` cycle is the number of 256-bit words that it holds in that
cycle, padding words included. A client beat taken at a rising edge of ``clk`` is written at the next edge.
A word counts from the cycle after the edge that writes it until the edge that reads it, and a word that is
written and read at one edge leaves the occupancy as it was. At each
rising edge of ``clk``, FIFO_PEAK takes the larger of its value and the occupancy of the cycle that the edge
ends, so it holds the highest occupancy of every cycle up to the one before.

A read is served at the rising edge of ``axi_aclk`` at which ``rvalid`` rises, and returns the value that
FIFO_PEAK holds in the ``clk`` cycle that this edge ends. It covers the occupancy of every cycle that ends at
least one ``clk`` edge before that edge. An occupancy that first reaches a new high in the last cycle before
that edge is not yet included, so the read returns the old peak, and the new value appears from the next
``axi_aclk`` edge on.

CLEAR_COUNTERS clears FIFO_PEAK at the same edges as the counters. Take W as the ``axi_aclk`` edge at which
``bvalid`` of the clearing write rises:

.. list-table::
   :header-rows: 1

   * - ``rvalid`` rises at
     - the read returns
   * - W or the next ``axi_aclk`` edge
     - the value from before the clear
   * - the second ``axi_aclk`` edge after W
     - 0
   * - the third edge after W or later
     - the highest occupancy from the ``clk`` cycle that begins at the third ``clk`` edge after W on

While ``rst_n`` is low the FIFO is empty and FIFO_PEAK is 0 from the second ``clk`` edge of the reset on, so
a read served in the first cycle after the release of ``rst_n`` returns 0. ``axi_aresetn`` and ``trst_n``
leave FIFO_PEAK as it is, and the first read after either returns the peak since the last ``rst_n`` or
clear. A BIST run empties the FIFO without clearing FIFO_PEAK.

The cycles of this section and of the counters hold for the chip and for a netlist simulation with its clock
tree. ``axi_clk`` comes from a register on ``clk``, so a zero-delay simulation of the RTL can run the AXI
registers after the ``clk`` registers at an edge that the two clocks share. In a zero-delay simulation of the
RTL a read served at an edge that ``axi_aclk`` shares with ``clk`` can return the counters, STATUS, BIST_CYCLES
and FIFO_PEAK as they are one ``clk`` cycle later than this section gives.

TAP
===

The instruction register is 4 bits and captures 0b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0b0001, the default after reset
     - 32 bits, 0x34850001
   * - BIST
     - 0b1000
     - 40 bits
   * - SCAN_MODE
     - 0b1001
     - 1 bit, ``test_mode``
   * - BYPASS
     - 0b1111 and every unused code
     - 1 bit, captures 0

The IDCODE holds version 3, part number 0x4850 and a manufacturer field of 0 that is set at chip integration.
The four version bits come from revision cells, a tie-high and a tie-low cell for each bit
(``u_tap.u_revision.u_bitB_high`` and ``u_tap.u_revision.u_bitB_low``, B = 0 to 3), and each bit's net
(``u_tap.version[B]`` in the RTL) is on one of them: bits 0 and 1 on their tie-high cells and bits 2 and 3
on their tie-low cells. A metal-only change can set another version by moving these four connections.
Data registers shift least significant bit first. Instruction and data registers update on the rising edge of
``tck`` that leaves Update-IR or Update-DR. ``tdo`` is 0 outside the Shift states.

The BIST data register captures busy in bit 0, done in bit 1, pass in bit 2, 0 in bit 3 and the 36 fail bits
in bits 39 to 4. Pass and the fail bits read as 0 until done is 1. Its bit 0 is the run request when updated,
and a run starts on each change of the updated bit from 0 to 1 that arrives while no run is in progress. From
such a change, done, pass and the fail bits read as 0 until a run ends. A capture after ``rst_n`` falls reads
either the status from before the reset or the cleared one. The status reaches ``tck`` through synchronizers,
so a capture shows a change of STATUS from the fourth rising edge of ``tck`` after it. After a request, a
capture shows STATUS from the fifth rising edge of ``tck`` after the edge that sets busy. ``tck`` can be
stopped for any time between scans. The SCAN_MODE register sets ``test_mode`` when updated and captures its
current value. Test-Logic-Reset, reached by ``trst_n`` or by TMS, clears SCAN_MODE and
the BIST request and selects IDCODE.

``test_mode`` reaches ``clk`` through a synchronizer of two rising-edge registers: an update of SCAN_MODE
acts from the second rising edge of ``clk`` after the ``tck`` edge that made it, neither earlier nor later.
The same holds for the BIST request. A request that reaches ``clk`` while ``rst_n`` is low, or before the third
rising edge of ``clk`` after ``rst_n`` rises, starts no run, and the bit must be written 0 and then 1 again.

BIST run
========

A run proceeds as follows:

1. The request crosses into ``clk`` and BIST busy is set. Busy is set at the rising edge of ``clk`` after the
   one from which the request acts, the third after the ``tck`` edge that made it.
2. ``client_ready`` falls after the next ``client_last``. If no frame boundary comes within 4,096 cycles, the
   frame in progress is closed as a short frame. A frame that already has 474 beats is complete. It is not
   counted again, and its beats up to ``client_last`` are discarded after the run. With no frame in progress, a
   first beat can still be taken at the edge after the one that sets busy, and that frame then runs to its
   end. Without such a beat, ``client_ready`` is 0 from that edge on.
3. The controller waits until the client FIFO is empty, every committed frame has left the line and every
   partition reports ``in_free``, and then 16 cycles more.
4. The fail bits are cleared in one cycle with ``bist_mode`` set, and March C- runs on all 36 SRAMs at once
   for 2,560 cycles.
5. After 64 cycles for the last results, ``bist_mode`` is cleared and the FIFO pointers are reset. The
   partitions clear their triangle states and accumulators while ``bist_mode`` is set. The distributor and
   the sequencer keep their round-robin position, so the first frame after the run goes to the next
   partition in turn.
6. 32 cycles later done is set, and pass is set when no fail bit is set. BIST_CYCLES holds the cycles from
   step 1 to step 6. ``client_ready`` rises at the edge after the one that sets done.

An idle block completes a run in 2,676 cycles.

When step 2 closed a frame early, the client beats after the run are discarded up to and including the next
``client_last``, and the client's frame alignment returns there.

Resets
======

Each reset can be asserted alone at any time. No port accepts a transfer while the logic behind it is in reset.
At power-up, ``rst_n`` and ``axi_aresetn`` must be low together for at least four ``clk`` cycles, which starts
the clock divider, and the TAP must be reset by ``trst_n`` or by five cycles of TMS high.

While both are low, ``axi_aclk`` stays low. Its first rising edge comes at the third rising edge of ``clk``
after the first of the two is released, through the divider's reset synchronizer. While ``test_mode`` is 1
that synchronizer is bypassed: the first rising edge comes at the first rising edge of ``clk`` after both the
release and the edge from which ``test_mode`` acts, if that is earlier than the third edge after the release.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n``
     - Every ``clk``-domain state returns to idle: client interface, FIFO, distributor, partitions, sequencer,
       BIST controller, counters and FIFO_PEAK. Frames in flight are lost, and ``line_valid`` is 0 from the first edge
       of ``clk`` in reset. ``client_ready`` is 0 from the assertion of ``rst_n`` to its release. The first
       client beat after reset starts a new frame. A BIST run in progress is aborted and its result cleared.
       The AXI registers keep their values, and ``axi_aclk`` keeps running with full phases.
   * - ``axi_aresetn``
     - The AXI slave and CONTROL and SCRATCH return to their reset values. An access in progress is dropped
       without a response, and a write that was held but not yet done has no effect. ``awready``, ``wready``,
       ``arready``, ``bvalid`` and ``rvalid`` fall at the assertion and stay 0 during reset. Traffic is not
       affected.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and ``test_mode`` and the BIST request are
       cleared. A BIST run in progress runs to its end, and its result stays readable. ``trst_n`` has no
       synchronizer. The TAP follows ``tms`` from the first rising edge of ``tck`` after the release, and ``tms``
       must be 1 while ``trst_n`` rises.

Contention
==========

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - client FIFO bank
     - a write and a read of one bank in one cycle
     - the write wins and the read waits one cycle
   * - partition SRAM bank
     - the units of one triangle
     - cannot meet: a triangle belongs to one unit at a time, and the lanes' phases are permutations of the
       banks
   * - SRAMs
     - BIST and traffic
     - cannot meet: BIST starts only with the block empty
   * - register
     - an AXI read and write in one cycle
     - the read returns the old value
   * - TAP and AXI
     - BIST status read by both
     - both see the same value
