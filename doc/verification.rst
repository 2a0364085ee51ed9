============
Verification
============

The block is verified at its ports by one self-checking testbench, ``hpce_tb`` in ``tb/hpce_tb.sv``, with the
top ``hpce`` as the device under test. Its checks were written from the specification and the interface
specification, without reference to the RTL. The bench drives the client stream, the AXI4-Lite port and the
TAP, and it checks every line beat against an encoder model of its own (``tb/hpce_ref_pkg.sv``). The partition
has no bench of its own and is verified where it stands, inside the top. The ports and instance of ``hpce``,
the clock generators and the TAP scans are written once in ``tb/hpce_harness.svh``, which the four-state
reset bench and the scan bench of the top include as well.

Reference model
===============

``model/hpce_model.py`` is the reference model of the encoder. It maps the 474 payload beats of a frame to
the 511 line beats, following the specification's sections Frame and code, Fold, Payload order and Line order,
including the zero padding of short frames and the cut of long ones. Its self-check is run by::

    python3 model/hpce_model.py --check

The check confirms that g(x) = m1(x) m3(x), that x is primitive modulo p(x), and that alpha, alpha^2, alpha^3
and alpha^4 are roots of g(x). For a random frame, an all-ones frame, a single-bit frame and each stored vector frame it then
checks that every row is a BCH codeword of even weight, that the array is symmetric with a zero diagonal, that
the 19 x 19 corner square is symmetric, and that the fold sends every bit above the diagonal exactly once. The
check must fail on a frame with one bit flipped and on a symmetric frame with two bits flipped, and it
compares the stored vectors with a fresh run of the model.

``python3 model/hpce_model.py --vectors`` writes ``tests/cases/payload.hex`` and ``tests/cases/line.hex``, in
``$readmemh`` format with one 256-bit beat a line. They hold three frames: random payload, all ones, and a
sparse frame whose last beat carries random bits above bit 189, which must be ignored.

Testbench
=========

Stimulus
--------

The client driver offers frames from a queue of lengths, with a per-run chance of an idle cycle between beats
and a hold that stops it between beats. It never waits for ``client_ready`` before raising
``client_valid``, holds a beat until it is accepted, and drives random data and a random ``client_last`` while
``client_valid`` is 0. The AXI master is clocked by ``axi_aclk`` from the device. It drives its inputs 100 ps
after the rising edge and judges each handshake at the falling edge before the edge that completes it, so
that the order of events inside the device's clock tree cannot race with the bench. It offers the write
address and data together or in either order, and holds ``bready`` and ``rready`` low for a random number of
cycles. The TAP is driven on the falling edge of ``tck`` and ``tdo`` is sampled on the rising edge. ``tck``
runs at a period of 20.013 ns, which is not a multiple of the ``clk`` period.

For the scan shift, SCAN_MODE is set through the TAP and ``scan_en`` is raised in a low phase of ``clk``.
Random bits are shifted into all 72 ``scan_in`` channels for 2,112 cycles, and each ``scan_out`` must return
its ``scan_in`` over the last 64 of them after a fixed delay of 1 to 2,048 cycles, inverted or not. The delay
is searched for because the RTL closes each channel with one flop, while the layout puts a chain of
inverting scan flops and a lockup latch in its place (1,124 cycles through a partition). ``rst_n`` is held
low through the shift, so that a partition simulated from its RTL under the top's netlist takes no frame from
the shifted flops. The port checks pause during the shift, and a power-on reset follows it.

The scan benches in ``tests/scan`` repeat the shift on the final netlists of the partition and the top, with
each chain's length and inversion taken from the layout. Each channel carries its own pseudo-random sequence
from ``+seed`` before and after a pass of all zeros and one of all ones, and each ``scan_out`` is compared with
its own channel's sequence, which shows chains of equal length that are swapped or shorted together.

Checks
------

The scoreboard follows the client rules of the specification. It builds each frame from the accepted beats,
pads it or cuts it at ``client_last``, and encodes it with the bench's model as soon as it is complete. Every
line beat is compared with the expected beat, and every frame must appear in order, as 511 consecutive beats
with ``line_first`` and ``line_last`` in place. The checks below are active in every run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - rule
   * - line data
     - every beat equals the model's beat, and ``line_data`` is 0 while ``line_valid`` is 0
   * - framing
     - 511 consecutive beats a frame, ``line_first`` on the first and ``line_last`` on the last only
   * - latency
     - last line beat within 2,300 cycles of the frame's last client beat
   * - fixed latency
     - a frame of exactly 474 beats whose last beat arrives with no other frame in the block leaves its last
       line beat exactly D cycles after that beat: 1,574 in partitions 0 and 2, 1,575 in partitions 1 and 3
       (frame n after ``rst_n`` goes to partition n mod 4)
   * - core reset
     - ``client_ready`` is 0 at every edge of ``clk`` in reset, and ``line_valid`` is 0 after the first edge
       of ``clk`` in reset
   * - AXI reset
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are 0 while ``axi_aresetn`` is low
   * - AXI responses
     - no ``bvalid`` or ``rvalid`` without an access outstanding, counted from the handshakes
   * - ``axi_aclk``
     - every high and low phase lasts one ``clk`` period within 1%, and the clock never stops, except within
       16 ``clk`` periods of a time when ``rst_n`` and ``axi_aresetn`` were low together
   * - power-on reset
     - ``axi_aclk`` is 0 at every falling edge of ``clk`` from the fourth rising edge with ``rst_n`` and
       ``axi_aresetn`` both low until either rises
   * - ``tdo``
     - 0 outside Shift-IR and Shift-DR, following the TAP state from ``tms``
   * - BIST status
     - STATUS never shows pass without done
   * - unknown values
     - after the first reset, ``client_ready``, the line framing, ``axi_aclk`` and the AXI handshake outputs
       are never X or Z
   * - end of run
     - every accepted frame has left the line, and the counters read through AXI equal the bench's own count

A run ends with ``BENCH PASS`` as its last line when no check failed. A failure prints a ``BENCH FAIL`` line
with the time, the cycle and the expected and actual values, and the run ends with an error. A watchdog ends
any run that passes 40 us of simulated time, or 100 us in the ``counters`` run.

The bench's encoder model is compared with the reference vectors in the workload run before any traffic is
sent, and the workload run sends the three vector frames first.

Runs
====

A run is selected with ``+test=NAME``. ``+period_ns=P`` sets the ``clk`` period (0.64 ns by default),
``+seed=N`` seeds the random stimulus and ``+verbose`` prints the latency of every frame.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - 16 frames with ``client_valid`` held at 1. Every frame after the first starts exactly 511 cycles after
       the one before. Prints ``frame_cycles`` and ``latency_cycles``, and gives the activity for power.
     - Throughput and latency requirements. Review case of the FIFO bank collision: the client at one beat a
       cycle reaches even occupancy whenever the distributor pauses at a frame change, and the stream stays
       exact at 511 cycles a frame.
   * - ``bursts``
     - 5 frames with 35% idle cycles and two holds of up to 600 cycles in mid-frame.
     - Client stream with gaps and starvation.
   * - ``frame_length``
     - Frames of 474, 1, 473, 475, 200, 600, 2 and 474 beats. Short frames are padded with zeros, long frames
       are cut at 474 beats, and SHORT_FRAMES and LONG_FRAMES read 4 and 2.
     - Client rules, review case of ``rst_n`` in mid-frame (alignment at ``client_last``).
   * - ``core_reset``
     - ``rst_n`` alone for 60 cycles with a frame on the line and the client in mid-frame, while AXI writes and
       reads of SCRATCH continue. The client holds a beat through the reset, so a beat is offered in the first
       cycle after it. One short frame follows, the counters restart from zero and SCRATCH keeps its value.
       Then a BIST run on the idle block is cut by ``rst_n`` 1,200 cycles after its request, during March
       C-. STATUS, BIST_FAIL_LO, BIST_FAIL_HI and BIST_CYCLES read 0 and the BIST register captures 0, the
       request bit still set in the TAP starts no run, two frames after the reset are exact, and a new
       request passes in 2,676 cycles.
     - Reset requirements for ``rst_n``, including a BIST run in progress. Review case of the divider reset
       (``axi_aclk`` phases).
   * - ``axi_reset``
     - ``axi_aresetn`` alone with a write and a read outstanding, whose responses are held back. Neither
       completes. A read of SCRATCH (reset value 0) and a write of CONTROL are offered in the first cycle after
       the reset. Traffic and counters are unaffected.
     - Reset requirements for ``axi_aresetn``.
   * - ``tap_reset``
     - SCAN_MODE set, then ``trst_n`` alone in the middle of an IR scan, and an IDCODE scan right after;
       ``test_mode`` reads 0 in STATUS. A BIST run is requested on the idle block and ``trst_n`` is pulsed again
       during it. The run ends with pass after exactly 2,676 cycles, and its result is read through the TAP
       with the request bit shifted in as 1, which must start a new run.
     - Reset requirements for ``trst_n``.
   * - ``registers``
     - Every register. ID and CONFIG values (0x48504345 and 0x06400044), SLVERR and no effect on writes to read-only registers, SLVERR and
       read data 0 at five unmapped offsets, all 16 write strobes in each order of address and data, a read and
       a write of SCRATCH offered in the same cycle, and CLEAR_COUNTERS after a normal, a short and a long
       frame.
     - Register map and contention rule of the interface specification.
   * - ``jtag``
     - The scan shift through all 72 channels, then IDCODE after reset, IR capture value, one bit of delay
       through BYPASS and through an unused code, SCAN_MODE write and read-back with ``test_mode`` seen in
       STATUS, the BIST register before any run, and IDCODE again after a reset through TMS. The run then
       continues with the steps of ``test_mode_start``, because sign-off takes at most twelve runs.
     - TAP requirements. Scan channels in shift.
   * - ``test_mode_start``
     - ``rst_n`` and ``axi_aresetn`` are lowered together three times, and ``axi_aclk`` must stay low until
       one of them rises. With ``test_mode`` 0, ``axi_aclk`` must first rise at the third rising edge of
       ``clk`` after ``rst_n`` rises. SCAN_MODE is then set through the TAP, and ``rst_n`` rises three
       quarters of a ``clk`` period after the first rising edge of ``clk`` that follows the update.
       ``axi_aclk`` must first rise at the third rising edge after the update. The update is the rising edge
       of ``tck`` that leaves Update-DR, taken from the bench's TAP state. The bench waits in Run-Test/Idle
       until that edge falls at least 100 ps from every rising edge of ``clk``, and fails the run if it
       does not. With ``test_mode`` set earlier, ``axi_aclk`` must first rise at the first rising edge after
       ``axi_aresetn`` rises. SCAN_MODE is cleared, and a power-on reset and one frame follow.
     - Start of ``axi_aclk`` after the power-on reset, in and out of test mode. Latency of ``test_mode``
       from the update of SCAN_MODE.
   * - ``bist_traffic``
     - BIST requested through the TAP in mid-traffic, with the client at full rate. Every frame accepted before
       the run leaves intact and none is cut short, the run passes with no fail bit, and traffic after it is
       exact. Prints ``bist_cycles``, which must not exceed 20,000.
     - Review case of BIST sharing the SRAMs with traffic; the BIST time requirement.
   * - ``bist_stall``
     - The client stops 200 beats into a frame and BIST is requested. The frame is closed as a short frame by
       the 4,096-cycle wait, ``client_ready`` is 0 for the 2,560 cycles of March C-, and the rest of the cut
       frame is discarded after the run, up to its ``client_last``.
     - Review case of BIST with the client stopped in mid-frame.
   * - ``bist_late_last``
     - The client stops before the last beat of a 52-beat frame and BIST is requested. The last beat comes
       100 cycles before the 4,096-cycle wait would close the frame, so the padding still runs when the wait
       expires. The frame counts as one normal short frame with no beat discarded. After the run a frame of
       514 beats must count as long, and six frames follow one at a time with 20% idle cycles and a random
       start, each checked for the fixed latency.
     - BIST wait expiring during the padding of a frame that ended in time. Fixed latency D in every
       partition.
   * - ``counters``
     - 258 frames of 1 to 473 beats at full rate. FRAMES_IN, FRAMES_OUT and SHORT_FRAMES read 258.
     - Counter carry out of the low byte. Short frames back to back at the line rate.

Interpretations
---------------

The bench takes these readings where the specification leaves room.

* The latency of a long frame is measured from its ``client_last``, which is its last client beat.
* A frame closed by the BIST wait is measured from its closing, which is taken as 4,096 + 64 cycles after the
  later of its last beat and the update of the BIST register. The 64 cycles cover the request's crossing into
  ``clk``.
* FRAMES_IN counts a frame closed by the BIST wait, so FRAMES_IN equals FRAMES_OUT once the line is idle.
* A read accepted one cycle after a write of the same register may return either value. Accepted in the same
  cycle or earlier it must return the old value, and two or more cycles later the new one.
* BIST_CYCLES must not exceed the cycles that the bench counts from the update of the BIST register to the
  poll that sees done, plus 64.
* ``rst_n`` clears BIST_CYCLES together with the rest of the result of a run that it cuts short.
* The BIST request bit that is still set in the TAP after ``rst_n`` is not a new request.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
   * - ``frame_cycles``
     - ``workload``
     - 511
   * - ``latency_cycles``
     - every run
     - 2,300
   * - ``bist_cycles``
     - ``bist_traffic``
     - 20,000

Mutants
=======

Sign-off draws mutants over the RTL of each level and runs the bench against each one. The tables below list
the survivors of the default draws with this bench. They are misses: no test at the ports was found that
shows them, and none of them has been proved equivalent. The reason given for each is the argument from the
specification that no legal input can show it. Most are guards that the pacing rule or the round robin makes
redundant. The others change a value that is used an even number of times or never stored, or they act only
with a failing SRAM, which the SRAM model cannot give.

The ``bist_late_last`` run, the ``test_mode_start`` steps and the fixed-latency check were added for these
survivors. The fixed-latency check catches the write-back ``ready`` inversion, which delays every pass in its
partition by one cycle. ``test_mode_start`` catches the ``test_mode`` synchronizer with its second stage
clocked on the falling edge of ``clk``, which starts ``axi_aclk`` one ``clk`` edge early in test mode.
``bist_late_last`` drives the padding state with the BIST wait expired, the only case in which the client
interface's padding arm sees a change of its other inputs, and it still passes with the mutant of that arm,
because no beat is accepted while a frame is padded.

.. list-table:: Top, all logic
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no legal input shows it
   * - client interface: the FIFO space test while a short frame is padded, stuck at 1
     - The FIFO holds only a few entries, because the distributor reads every beat as it arrives (see the
       next row) and the client writes at most one beat a cycle. Space falls only at 504 entries, and in the
       cycle after a reset or a FIFO clear, when no frame is being padded.
   * - distributor: the in_free test for partitions 0 and 1 reads that of partitions 2 and 3
     - Under the pacing rule frame n - 1 leaves the line within 2,300 cycles of its last client beat, so
       frame n - 8, which holds the triangle that frame n will fill, has left 7 x 511 - 2,300 = 1,277 cycles
       before that beat at the latest. Every partition's in_free is then 1 whenever it is tested, and all
       four leave a reset or a BIST run in the same cycle.
   * - client interface: the padding arm never taken in the logic of the long-frame flag
     - The flag then follows the discard arm, which changes it only with a valid beat. No beat is accepted in
       the cycle after a short last beat or while padding, because ``client_ready`` falls with the short last
       beat, so the padding state never sees a valid beat.
   * - corner unit: one bit of a corner accumulator's XOR inverted
     - The accumulator takes exactly 256 samples a frame, so the inversions cancel.

.. list-table:: Partition, all logic
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no legal input shows it
   * - corner unit: bit 18 of the second row head inverted while lanes 2 and 3 are sampled
     - The bit feeds only corner row 18, which is row 511 and has no stored bits.
   * - ``bist_ce`` pin register resets to 1
     - ``bist_ce`` acts only together with ``bist_mode``, whose register resets to 0 in the same cycle.
   * - write-back: end of ``busy`` compared with the wrong step
     - ``busy`` stays high for 256 cycles after the write-back with no memory command. Only the next pass in
       the same partition could see it, and that starts at least 4 x 474 = 1,896 cycles after the previous
       fill ended, while pass and write-back take 1,032.

.. list-table:: Control logic, both levels
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no legal input shows it
   * - write-back: ``ready`` set again outside its clearing run
     - It changes nothing, because ``ready`` is already 1 after the first clearing run.
   * - frame control: the pass counter also counts outside the pass
     - The counter is cleared at every pass start and read only during the pass.
   * - BIST controller: ``bist_mode`` not set during the clear cycle
     - The wrappers clear their fail bits on ``bist_clear`` alone, and no traffic reaches the SRAMs then.
   * - SRAM wrapper: chip enable always 1
     - The SRAM also reads while idle, and in the first BIST run after a reset it writes 0 to word 0 during
       the clear cycle, which the first March element writes again.
   * - SRAM wrapper: the check pipeline held clear, or ``bist_we`` inverted at the partition pins
     - No read is compared during March C-. This shows only as a missed failure, which needs a failing SRAM.
   * - fold writer: word valid stuck at 1
     - Every extra write goes to the word that the fill writes next, so each word ends with its right value.
   * - bank arbiter: triangle 0 of bank 0 always owned by the write-back
     - Triangle 0 takes the write-back commands of triangle 1. It holds no frame then, because frame n has
       left the line before the write-back of frame n + 4 starts (at least 4 x 474 + 518 = 2,414 cycles after
       the last beat of frame n), and frame n + 8 fills all of it later.
   * - frame control: ``out_ready`` ignores the ``out_start`` just taken
     - ``out_ready`` falls one cycle later. The output sequencer sends a partition no second ``out_start``
       within 520 cycles.

Not covered
===========

The bench cannot see inside the device, so these items are left to other checks:

* that no two lanes request one bank in one cycle, and the length of the pass and of the write-back, which
  the partition's RTL asserts and which show here only as frame latency
* even FIFO occupancy as an event, which shows here only through exact data at 511 cycles a frame
* a BIST failure, because the SRAM model has no fault injection, so a fail bit is never seen set and
  mutants in the comparators survive
* scan capture, and the order and content of the flops in each chain, which only the shift's delay shows
* a carry out of the low byte of LONG_FRAMES, counter wrap at 2^32, and CLEAR_COUNTERS in the same cycle
  as a counted event
* values of ``LANES`` other than 4
