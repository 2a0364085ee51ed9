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
     - every beat equals the model's beat, and ``line_data`` is 0 in every cycle in which ``line_valid`` is
       not 1, in reset too, from the first edge of ``clk`` in the power-on reset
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
     - STATUS never shows pass without done. No capture of the BIST register shows pass or a fail bit without
       done, or done without pass, since the SRAM model has no faults
   * - unknown values
     - after the first reset, ``client_ready``, the line framing, ``axi_aclk`` and the AXI handshake outputs
       are never X or Z
   * - end of run
     - every accepted frame has left the line, and the counters read through AXI equal the bench's own count

A run ends with ``BENCH PASS`` as its last line when no check failed. A failure prints a ``BENCH FAIL`` line
with the time, the cycle and the expected and actual values, and the run ends with an error. A watchdog ends
any run that passes 40 us of simulated time, 60 us in the ``bist_status`` run, 80 us in the ``tap_reset`` run
or 100 us in the ``counters`` run.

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
     - Throughput and latency requirements. The client at one beat a cycle, with the stream exact at 511
       cycles a frame. The bank collision of the client FIFO is not reached: FIFO_PEAK (release 1.2) reads 1
       after this traffic, so the occupancy never reaches 2.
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
       request passes in 2,676 cycles. The run then continues with the steps of ``line_reset_pulse``, because
       sign-off takes at most twelve runs.
     - Reset requirements for ``rst_n``, including a BIST run in progress. Review case of the divider reset
       (``axi_aclk`` phases).
   * - ``line_reset_pulse``
     - ``rst_n`` low across one, two and three rising edges of ``clk``, each with a frame on the line and the
       client in mid-frame, first with ``test_mode`` 0 and then with SCAN_MODE set, where no synchronizer
       stretches the pulse. The frame on the line is lost, so the line framing stays 0 for the next 474
       cycles, and the frames after each pulse are exact, the first client beat after it starting a new
       frame.
     - Reset requirements for ``rst_n`` with short pulses. ``line_data`` at 0 without ``line_valid``.
   * - ``axi_reset``
     - ``axi_aresetn`` alone with a write and a read outstanding, whose responses are held back. Neither
       completes. A read of SCRATCH (reset value 0) and a write of CONTROL are offered in the first cycle after
       the reset. Traffic and counters are unaffected.
     - Reset requirements for ``axi_aresetn``.
   * - ``tap_reset``
     - SCAN_MODE set, then ``trst_n`` alone in the middle of an IR scan, and an IDCODE scan right after;
       ``test_mode`` reads 0 in STATUS. A BIST run is requested on the idle block and ``trst_n`` is pulsed again
       during it. The run ends with pass after exactly 2,676 cycles, and its result is read through the TAP
       with the request bit shifted in as 1, which must start a new run. The run then continues with the
       steps of ``bist_status`` and ``bist_tck_stop``.
     - Reset requirements for ``trst_n``.
   * - ``bist_status``
     - A run requested and polled through the TAP until it passes. The request bit is written 0 and then 1
       in a scan that leaves Update-DR for Select-DR-Scan, so the next capture comes two ``tck`` edges after
       the update. That capture must read done and pass 0, and the polls on this shortest path continue until
       the run ends with done and pass. Then nine captures with ``rst_n`` falling 1.5 to 41.5 ns before the
       capture edge, in steps of 5 ns, each after a passing run, must read that run's status
       (0x0000000006) or 0.
     - BIST status in the TAP at the start of a run and across ``rst_n``, the same as in STATUS.
   * - ``bist_tck_stop``
     - A run requested and polled through the TAP until it passes. The request bit is written 0 and then 1,
       and ``tck`` is held low from the falling edge after that update for a random 3,500 to 8,500 ``clk``
       cycles, so the whole run falls between two edges of ``tck``. Before ``tck`` runs again, BIST_CYCLES
       must read 2,676 and STATUS must read busy 0, done 1 and pass 1. Scans from Run-Test/Idle with the
       request bit at 1 then poll the BIST register, which must capture 0x0000000006 within four polls and
       0 in any poll before. The request bit is written 0 at the end.
     - BIST status in the TAP after ``tck`` was stopped across a whole run, the same as in STATUS.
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
* ``line_data`` is 0 from the first edge of ``clk`` in reset, because ``line_valid`` is 0 from then on. Before
  the first edge of the power-on reset both may be unknown.
* A frame in flight at ``rst_n`` is lost for good, so the line carries no beat in the 474 cycles after a reset
  of any length, the least time in which a new frame can be taken.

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

Sign-off draws mutants over the RTL of each level and runs the bench against each one: 30 over all logic
and 20 more in control logic, at each level (``signoff run signoff/NAME.toml --only mutants``). The
partition's draw is judged with this bench too, on ``dut.u_partition0``, with every partition carrying the
mutant. The survivors below are those of the default draws on the RTL of release 2.2, with FIFO_PEAK and the
revision cells. None of them is caught, and none can be. Each was checked in three ways, with the tools in
``tests/mutants``, which ``make check-mutant-evidence`` runs (see Running the evidence below).

* Co-simulation (``tests/mutants/run_cosim.sh top|partition MUTANTS_DIR OUT``) runs the twelve runs with the
  mutant in the device and the unmutated RTL beside it on the same inputs, and compares every output of the
  top in every cycle from the end of the first reset, valid or not, and at the partition level every port of
  each partition too. It takes the mutated netlist that a sign-off mutant run leaves in its ``mutants``
  folder. For every survivor of both levels every output of the top is equal
  in every cycle of every run, so none of them is a weakness of the bench's checks: nothing that the bench
  could compare differs. Only partition mutant 111 changes a partition port (``out_ready``, one cycle a
  frame).
* k-induction proof (``tests/mutants/formal/run.sh``): a miter of the module that holds the mutant
  against a mutated copy made by ``tests/mutants/formal/mutate.py`` (the copy is written under ``build/``,
  ``rtl/`` is not touched), proved by k-induction with SymbiYosys and yices. Both copies start in the same
  state, a start of zeros or any state after ``rst_n``, and every input is free in every cycle, so the proof
  covers more than the legal inputs. The asserts state that every output of the module is equal in every
  cycle; the other asserts are the invariant that makes the induction close. Each miter was also run against
  a visible variant of its mutant and fails there.
* Probe (``tests/mutants/run_probe.sh``): where the argument rests on the whole block,
  as the pacing rule, ``tests/mutants/hpce_probe_tb.sv`` runs this bench unchanged around the device and
  asserts inside it the exact condition on which the argument rests, in every cycle of all twelve runs. Each
  condition also counts how often it was met, so that none holds only because its case never came. This
  bench reaches inside the device, which sign-off's bench may not, so it is a bench of its own and is not
  part of sign-off's count.

Sign-off's count is the same before and after this work, because no survivor can be caught at the ports and
sign-off does not read these proofs: the top catches 26 of 30 (all logic) and 16 of 20 (control, 1 set aside),
the partition 27 of 30 (1 other proved equivalent by sign-off) and 15 of 20 (control, 3 set aside). With
``-j 4`` the mutant check takes 1,009 s at the top and 480 s in the partition (``signoff run signoff/NAME.toml
--only mutants -j 4``).

Top, corner parity (mutant 15)
------------------------------

Mutant 15 of the top (``rtl/partition/hpce_corner.sv:60`` in ``u_partition2``) inverts bit 3 of
``corner[k] ^ (column_a & ...)`` for ``k = 3``, so every cycle in which the corner unit takes a sample
inverts ``corner[3][3]``. It puts no wrong bit on the line:

* ``corner[3][3]`` is ``A[496][496]``, on the diagonal. The write-back stores corner row ``j`` in word
  ``18 - j`` with chunk bits ``0`` to ``17 - j`` only, so bit 3 of row 3 is never stored.
* The bit enters the line only through row 3's overall parity ``A[496][511]`` (``row`` bit 18 is
  ``column_sum[0] ^ (^corner[0])``), which is line beat 29, bit 241 of every frame. The corner unit takes
  exactly 256 samples a write-back (steps 2 to 257, before the first advance at step 477, and ``start``
  clears the rows), so the bit is inverted an even number of times and is right again long before the row is
  read.

``tests/mutants/formal/miter15.sv`` proves it for ``hpce_writeback`` with its corner unit (108 s). The bench is
not blind to that bit: with a copy of the corner unit that inverts ``corner[3][3]`` once a write-back in
``u_partition2`` alone, 8 of the 12 runs fail at frame 2, 6, 10 and so on, beat 29, bit 241, one bit
differing. The four that pass (``core_reset``, ``tap_reset``, ``jtag``, ``bist_stall``) put no frame of
partition 2 on the line. Every line beat is compared in full, and ``line_data`` is compared with 0 between
frames.

.. list-table:: Top, all logic
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no input shows it, and how that is checked
   * - 3
     - ``hpce_client_if.sv:123``: ``fifo_space`` stuck at 1 in the padding arm, in the logic of
       ``write_valid`` alone
     - The FIFO holds only a few entries, because the distributor reads every beat as it arrives (next
       row) and the client writes at most one a cycle. Space falls only at 504 entries, and after a reset
       or a FIFO clear, when no frame is padded. Probe: ``fifo_space`` is 1 in every cycle of padding
       (62,633 cycles).
   * - 12
     - ``hpce_distributor.sv:57``: ``partition[1]`` stuck at 1 in ``free_view[partition]``, so the free
       flags of partitions 0 and 1 are read from 2 and 3
     - While it waits for frame n (n mod 4 = 0 or 1), partition p + 2 holds frame n - 6 in the triangle
       it fills next. Five frames of 474 beats lie between, at least 2,370 cycles, and frame n - 6 leaves
       within 2,300 cycles of its last beat, so both flags are 1. Probe: whenever the distributor looks
       at a free flag, those of p and p + 2 agree (52,607 cycles).
   * - 15
     - ``hpce_corner.sv:60``: bit 3 of ``corner[3]``'s first XOR inverted (``u_partition2``)
     - Proved equivalent (``miter15``), see above.
   * - 23
     - ``hpce_revision.sv:24``: ``high[1]`` stuck at 1 in ``(VERSION & high) | (~VERSION & low)``
     - ``high[1]`` is the output of a tie-high cell, so the stuck value is the value it always has.
       Sign-off's proof cuts instances out and leaves ``high[1]`` free, so it cannot close. Proved
       equivalent for ``hpce_revision`` with the kit's tie functions, for each of the 16 versions that a
       metal-only change can set (``miter23``, under 1 s).

The revision cells add mutant 23 to the draw. The mutants that were 23 to 28 before are now 24 to 29, and
the earlier survivor 29 (the padding arm of ``long_counted_next``) is no longer drawn, so its proof was
dropped. The partition's draw is the same as before.

.. list-table:: Top, control logic
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no input shows it, and how that is checked
   * - 94
     - ``hpce_bist_controller.sv:105``: ``state == CLEAR`` stuck at 0 in ``command_mode``, so
       ``bist_mode`` rises one cycle late
     - The clear cycle gives no memory command (``bist_ce`` is 0), the wrappers clear their fail bits on
       ``bist_clear`` alone, and the block is empty then, so the traffic side gives none either. The
       partitions' control is out of reset one cycle less and is held in reset for 2,600 cycles after.
       Probe: from the clear cycle for 8 cycles, no traffic chip enable at any of the 36 SRAMs, no FIFO
       write, no partition ``in_valid`` or ``out_start`` (64 cycles in 6 runs).
   * - 99
     - ``hpce_sram.sv:27``: the chip enable of ``u_partition1`` bank 0 triangle 0 stuck at 1
     - The SRAM also reads while idle, and no unit uses read data that it did not ask for. It writes once
       more only in the BIST clear cycle, 0 to word 0, which March C- writes before reading. Probe: every
       extra write is overwritten before the word is read (7 extra writes). The extra reads rest on the
       argument and on co-simulation. Sign-off sets such reads aside by its rule when nothing else changes.
   * - 100
     - ``hpce_writeback.sv:38``: ``clearing`` stuck at 1 in the logic of ``ready``, so ``ready`` is also set
       at step 127 outside the clearing run
     - ``ready`` is already 1 after the first clearing run, and no write-back starts before it, because the
       pass waits for ``ready``. Proved equivalent for ``hpce_frame_control`` and ``hpce_writeback`` joined
       as in the partition (``miter100``, 95 s).
   * - 108
     - ``hpce_frame_control.sv:89``: ``state[engine_pointer] == PASS`` stuck at 1 in ``engine_count``, which
       then counts outside the pass too
     - The counter is cleared at every pass start. Proved for ``hpce_frame_control`` (``miter108``, 1 s):
       every output is equal but for ``issue_count`` and ``data_count`` while their valid is 0. The lanes,
       their only reader, take a count outside a valid cycle only into registers that are read behind the
       valid that came with them (``valid_in``, ``valid_a``, ``transpose_a``). ``miter108_lane.sv`` states
       this for the four lanes (``run.sh OUT 108_lane``), but neither yices in 30 minutes nor ABC's PDR in 15
       minutes on one lane finishes it, so that half rests on the argument and on co-simulation.

The control draw's mutant 91, ``sram_hold`` stuck at 0 in ``u_partition2``, is set aside by sign-off's rule
(scan mode only).

.. list-table:: Partition, all logic
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no input shows it, and how that is checked
   * - 1
     - ``hpce_corner.sv:38``: ``heads[75]`` inverted in the ``parity_b`` mux, so bit 18 of lane 3's head is
       inverted while lanes 2 and 3 are sampled
     - Bit 18 of ``parity_b`` feeds only corner row 18 and ``column_sum[18]``. The advances bring them to the
       head only for item 255, whose segment is masked in full (``keep0_q`` all ones), and row 18 is row 511,
       which has no stored bits. Proved equivalent for ``hpce_writeback`` (``miter1``, 24 s), with the
       invariant that the rows and column sums differ only where the advances have not yet reached.
   * - 6
     - ``hpce_partition.sv:51``: ``bist_ce_q`` resets to 1
     - ``bist_ce_q`` feeds only the SRAM wrappers, where it acts only with ``bist_mode_q``, which resets to
       0 in the same branch. Proved equivalent for the partition's input registers, taken verbatim, and one
       SRAM wrapper with its macro cut out, its pins compared (``miter6``, 1 s).
   * - 24
     - ``hpce_writeback.sv:50``: ``step == 513`` compared with 769, so ``busy`` stays high 256 cycles after
       the write-back
     - ``done``, ``ready`` and the memory commands are unchanged; the extra cycles change only ``zero_fill``
       and the write data while no write is made. ``zero_fill`` acts only on a lane that works, and the next
       pass in the partition starts at least 4 x 474 cycles after the previous fill, while pass and
       write-back take 1,032. A new ``start`` restarts the write-back as before. Probe: no lane of the
       partition works in the 256 cycles after a write-back (82,688 cycles).

.. list-table:: Partition, control logic
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no input shows it, and how that is checked
   * - 91
     - ``hpce_sram.sv:52``: the comparator's ``check_pipe`` held clear
     - A miss: it only loses a failure, and needs a failing SRAM, which the SRAM model cannot give. Probe:
       no checked read differs from its pattern in any run (30,525 BIST cycles), so with fault-free memories
       nothing changes.
   * - 93
     - ``hpce_fold_writer.sv:125``: ``emit_q`` stuck at 1, so the fill writes a word every cycle
     - Every extra write goes to the word that the fill writes next, and the triangle leaves FILLING before
       an extra write of the next frame's word 0 reaches it. Probe: every extra write is rewritten by the same
       fill (94,665 extra writes; a fill cut by ``rst_n`` leaves the triangle free, and the next fill writes
       every word).
   * - 95
     - ``hpce_frame_control.sv:114``: ``own_writeback[0]`` stuck at 1 at bank 0's arbiter
     - Triangle 0 of bank 0 takes the write-back commands of triangle 1. It holds no frame then: frame n has
       left the line before the write-back of frame n + 4 starts (at least 4 x 474 + 518 = 2,414 cycles after
       its last beat), and frame n + 8 fills all of it later. Probe: triangle 0 is free in every cycle of
       triangle 1's write-back (74,970 cycles).
   * - 99
     - ``hpce_partition.sv:70``: ``bist_we_q`` inverted
     - A miss: March C- then reads where it writes and writes where it reads, so no read is compared and only
       a failure is lost, which needs a failing SRAM; the memories' content after the run is free, and every
       fill writes every word. Probe as for 91.
   * - 111
     - ``hpce_frame_control.sv:159``: ``!drain_request`` stuck at 1, so ``out_ready`` falls one cycle later
     - The partition's ``out_ready`` differs in one cycle a frame (co-simulation), but the output sequencer
       looks at partition p again only after three more starts, at least 3 x 511 cycles later. Probe: the
       probe keeps the mutant's ``out_ready`` register and the sequencer's two stages after it, and the
       sequencer is never ready to start partition p while the late flag is in view (323 times).

In the partition's control draw sign-off sets aside 90 (``scan_en`` stuck at 0 in ``sram_hold``), 105
(``pass_valid`` stuck at 1 at bank 0's arbiter) and 106 (``writeback_valid_q`` stuck at 1 at bank 3's
arbiter), which co-simulation also shows equal at every port.

Mutants 91 and 99 of the partition stay misses: the bench would need fault injection into an SRAM, which it
cannot have, since the macro's model is sign-off's and the bench may not reach inside the device. The others
are equivalent at the ports: proved where the argument is local to one module (top 15, 23, 100 and the frame
control half of 108; partition 1 and 6), and resting on the pacing and timing of the whole block where it is
not (top 3, 12, 94, 99; partition 24, 93, 95, 111), with that condition asserted in every cycle of every run.

The ``bist_late_last`` run, the ``test_mode_start`` steps and the fixed-latency check were added for earlier
survivors. The fixed-latency check catches the write-back ``ready`` inversion, which delays every pass in its
partition by one cycle. ``test_mode_start`` catches the ``test_mode`` synchronizer with its second stage
clocked on the falling edge of ``clk``, which starts ``axi_aclk`` one ``clk`` edge early in test mode.

Running the evidence
--------------------

The targets are in ``tests/mutants/mutants.mk``, which is read with the Makefile::

    make -f Makefile -f tests/mutants/mutants.mk check-mutant-evidence

The co-simulation reads the ``mutants`` folder of a sign-off run of each level, by default that of the whole
sign-off run (``build/signoff/hpce/mutants`` and ``build/signoff/hpce_partition/mutants``).
``MUTANT_RUN_hpce`` and ``MUTANT_RUN_hpce_partition`` name another, such as that of a ``--only mutants`` run.
Each part writes its log and its runs under ``build/mutant-evidence``, with at most four jobs at a time.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - target
     - runs
     - time
   * - ``check-mutant-proofs``
     - the six k-induction proofs (top 15, 23, 100, 108, partition 1, 6)
     - 231 s
   * - ``check-mutant-proofs-short``
     - the four that take seconds (top 23, 108, partition 1, 6)
     - 36 s
   * - ``check-mutant-probe``
     - the probe bench, twelve runs
     - 314 s
   * - ``check-mutant-cosim-hpce``
     - co-simulation of the top's survivors and set-aside mutants, after a run with no mutant
     - 594 s
   * - ``check-mutant-cosim-hpce_partition``
     - the same for the partition
     - 540 s
   * - ``check-mutant-evidence``
     - the proofs, the probe and both co-simulations, one after another
     - 1,680 s

The times are those of the run of ``check-mutant-evidence`` on commit 7a32d58.
The build of each bench takes most of the probe's and the co-simulation's time, and each mutant adds about
30 s to a co-simulation.

A proof passes only when the solver reports PASS for the base case and the induction step. A proof that
fails, stays undecided (UNKNOWN), crashes or has no answer within ``PROOF_TIMEOUT`` (600 s) fails. A probe or
co-simulation run passes only when it exits 0 with ``BENCH PASS`` and with ``PROBE PASS`` or ``COSIM SAME``,
and it is stopped after ``PROBE_TIMEOUT`` or ``COSIM_TIMEOUT`` (600 s). The probe also fails when one of its
conditions was never met in any run, and the co-simulation when the sign-off run's folder is missing. Any
failing part fails ``check-mutant-evidence``. The lanes' half of mutant 108 is not part of the target, since
its proof does not finish.

Each part was seen to fail on a bad input, made in a copy of the sources under the build folder:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - part
     - bad input
     - result
   * - proofs
     - the revision mutant copied as ``high[1]`` stuck at 0
     - FAIL in the base case
   * - proofs
     - ``miter108`` without its invariant that the other triangle is not in PASS
     - UNKNOWN, the induction step fails
   * - proofs
     - the lanes' half of 108 with ``PROOF_TIMEOUT=60``
     - no answer within 60 s
   * - probe
     - the client FIFO's ``space`` cleared whenever its occupancy is odd
     - 7 of 12 runs fail, 6 of them on the top 3 condition, and ``core_reset`` and ``bist_stall`` pass
       the bench and fail on the probe alone
   * - co-simulation
     - top mutant 0 (caught) listed as a survivor in a copy of the run's ``mutants.csv``
     - 11 of 12 runs differ, the first at ``line_data``

CI runs ``check-mutant-proofs-short`` (top 23 and 108, partition 1 and 6, 36 s), the only part that fits in
the time that CI has left. ``make signoff`` runs ``check-mutant-evidence``, all three parts, after the
sign-off runs whose mutant folders the co-simulation reads.

FIFO_PEAK and IDCODE steps
==========================

FIFO_PEAK came in release 1.2 as an ECO, whose bench steps were a patch on the bench. Release 2.0 holds
both in ``rtl/`` and ``tb/``. The jtag and tap_reset runs expect IDCODE 0x34850001, version 3 from the
revision cells, and ``make check-jtag-netlist-hpce`` runs the jtag run on the final netlists of both levels,
so the version is read over JTAG from the RTL in sign-off's bench and from the layout's netlist in the own
checks. The registers run finds 0x030 mapped and read-only, and then runs the
``fifo_peak`` steps, since the design file allows twelve runs at most (``+test=fifo_peak`` runs them alone).
They judge FIFO_PEAK from the ports alone. Single beats into an empty FIFO make the true peak exactly 0 or 1,
and the clk edges of the beat, of ``rvalid`` and of the clearing write's ``bvalid`` are counted at the ports:

.. list-table::
   :header-rows: 1

   * - step
     - expected
   * - every read
     - OKAY, bits 31:10 zero, at most 512
   * - after ``rst_n``, a clear, or no traffic
     - 0
   * - three frames at full rate, with reads alongside
     - never falling, at least 1 at the end
   * - a beat, then reads two and three clk edges later
     - the old value, then the new one
   * - reads at W, W + 1, W + 2 and W + 3 around a clear
     - as the clear table of the interface gives
   * - reads across ``rst_n``
     - 0 from the second clk edge of the reset on
   * - a BIST run, ``trst_n``, a TMS reset, ``axi_aresetn``
     - unchanged
   * - writes of 0, all ones and 1 to FIFO_PEAK
     - SLVERR, value unchanged

A zero-delay simulator may run the AXI domain after the clk domain at an edge that they share, and a read
then takes FIFO_PEAK from the cycle after the edge. The run finds out which order applies from ``line_data``
during traffic and judges reads by it.

The steps failed on release 1.1's RTL (the read of 0x030 answers SLVERR and the IDCODE reads 0x14850001) and on
seven of eight faulty copies of the RTL with FIFO_PEAK in sign-off's simulator: a peak not cleared by
CLEAR_COUNTERS, one that lags one more cycle, a clear one cycle late, a peak not held at 0 during ``rst_n``,
one cleared by ``axi_aresetn``, one cleared by a write to it, and a write to it answered OKAY. A clear one
cycle early passes there and fails only in the RTL simulator, which runs the domains in the other order at a
shared edge. It is a listed miss.

FIFO_PEAK never read above 1 from the ports, in the workload run, with 20% gaps, or in a burst right after
``rst_n``: the distributor takes each word as it arrives. Bits 9:1, the limit of 512 and the bank collision
at even occupancy are not exercised here, and the client FIFO bench below reaches them. Where the occupancy of a cycle starts after a clear, and whether a word
written in the last cycle before a clear is counted at W + 3, depend on when the distributor reads it, which
the interface does not fix, so the run accepts 0 or 1 there.

Client FIFO bench
=================

The client FIFO never holds more than one word in a run of the top bench. The client interface lets a frame
in at one word a cycle at most, and the partition that takes frame n has freed its next triangle long before
the frame arrives (the argument for top mutant 12 in section Mutants), so the distributor reads every word in
the cycle after it is written. ``make fifo-top-occupancy`` runs the twelve runs of the design file around a
probe of the FIFO's occupancy, and the highest occupancy is 1 in each of them. No legal input at the top
ports fills the FIFO, so it is verified in a testbench of its own, ``client_fifo_tb`` in
``tests/fifo/client_fifo_tb.sv``.

The bench holds the client interface, the FIFO, the counters and the AXI register block, connected as in the
top, with the SRAM model and the kit's cell models. It takes the distributor's place at the read port, and it
can also write the FIFO itself, because the client interface stops at the space limit and never fills the
FIFO. ``clk`` and ``axi_clk`` rise in the same simulation update, as the balanced clock tree makes them, so a
read of FIFO_PEAK is judged in the cycle that the interface names and the order of the domains at a shared
edge does not arise.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - step
     - stimulus
   * - fill
     - A word written in every cycle with the reads held, up to 512 words. Then a read and a write offered in
       every cycle for 1,536 cycles, which keeps the FIFO at 511 and 512 words while the pointers wrap three
       times, and a drain with writes in 30% of the cycles.
   * - random walk
     - Twelve spells of 1,500 cycles, with writes and reads offered in 0% to 100% of the cycles.
   * - clears
     - CLEAR_COUNTERS with a read of FIFO_PEAK whose ``rvalid`` rises at W, W + 1, W + 2 and W + 3
       (``axi_clk`` edges). Each is made once with the peak rising with the occupancy in every cycle, and
       once with the occupancy rising below an old peak of 512.
   * - ``rst_n``
     - 40 cycles of ``rst_n`` with at least 300 words held, then traffic.
   * - client
     - The client interface writes. Two whole frames at one beat a cycle with the reads held, the rest with
       reads in 60% of the cycles. Then frames of 474, 12, 490 and 474 beats with the reads held until the
       padding of the short frame stops at the space limit.

FIFO_PEAK is read throughout, with random gaps and ``rready`` delays, about 3,100 times a run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - words
     - Every word read equals the word written, in order, and ``read_valid`` follows every read after the
       same number of edges.
   * - bank collision
     - ``read_ok`` is 0 when the FIFO is empty, or holds an even number of words while a word is written, and
       1 otherwise (specification, section Client FIFO).
   * - occupancy
     - ``level`` equals the number of words held, which never exceeds 512.
   * - space
     - ``space`` is 0 whenever fewer than three words are free, and 1 while a whole frame of 474 words fits.
   * - client words
     - A beat taken at an edge is written at the next edge. A short frame is completed with zero words, and
       beats past the 474th are not written.
   * - FIFO_PEAK
     - Every read returns the value held in the cycle that the edge of ``rvalid`` ends. At each edge the value
       takes the larger of itself and the occupancy of the cycle that the edge ends. It is 0 from the second
       edge of ``rst_n`` on, and the clear acts at the second and third ``clk`` edge after W, which gives the
       table of the interface, section FIFO_PEAK.

The interface gives no number for the space limit, only that ``client_ready`` is low while the FIFO is full.
``client_ready`` is registered and follows ``space`` at the next edge, a beat is taken at the edge after that
and written one edge later, so a word can still be written at the third edge after the one whose occupancy
``space`` shows. Three free words are therefore the least that keeps the FIFO from overflowing. The lower
bound reads "the client FIFO holds one frame" (specification) as room for 474 words.

The run fails unless each of these cases occurs: the FIFO full, also with its oldest word away from entry 0,
a write and a read across the wrap from entry 511 to entry 0, a collision in each bank and one within 16
words of full, ``space`` falling and rising, the client and a padding held at the space limit, a short and a
long frame, FIFO_PEAK read above 1 and at 512, a read at each of W to W + 3, a read at the edge that ends a
new high, a new high at an edge where the clear acts, and a read during ``rst_n``.

Results
-------

``make check-fifo`` with ``+seed=1`` passes in about 1 s of run time (35,643 ``clk`` cycles), and so do
seeds 2 to 7. The bench also passes when it is built as sign-off builds its bench.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - words written and read back
     - 19,161
   * - collisions in bank 0 and bank 1
     - 947 and 980, of which 707 within 16 words of full
   * - cycles with 512 words
     - 3,829
   * - FIFO_PEAK reads, and those of 512
     - 3,118 and 1,964
   * - occupancy at which ``space`` is 0
     - 505 and above (1 up to 504)
   * - highest occupancy through the client interface
     - 507
   * - edges from a read to its ``read_valid``
     - 3

No RTL defect was found, and no miss is listed. The space limit lies 8 words below full where 3 would do, so
the client interface never puts more than 507 words into the FIFO and 5 entries stay unused.

The bench was run on faulty copies of single files, placed in ``build/fifo-faults`` and given through
``FIFO_RTL``. It fails on each of them:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - copy
     - fault
     - first failure
   * - ``hpce_client_fifo``
     - the collision ignored, so the read goes ahead against the write
     - ``read_ok is 1 at 2 words with write_valid 1, expected 0``, edge 21
   * - ``hpce_client_fifo``
     - a read that waits on every write
     - ``read_ok is 0 at 1 words with write_valid 1, expected 1``, edge 20
   * - ``hpce_client_fifo``
     - a space margin of 1 word
     - ``space is 1 at 510 words``, edge 529
   * - ``hpce_client_fifo``
     - bank addresses from pointer bits 7:1, a wrap at 256
     - ``word 0 out`` differs, edge 575
   * - ``hpce_client_fifo``
     - ``level`` of 9 bits
     - ``level reads 0, the FIFO holds 512 words``, edge 531
   * - ``hpce_counters``
     - a new high that wins over the clear
     - ``FIFO_PEAK reads 192 with rvalid at edge 22383, expected 0``, a read at W + 2
   * - ``hpce_client_if``
     - padding written whatever the space
     - ``513 words written into a FIFO of 512``, edge 32010
   * - ``hpce_client_if``
     - ``write_valid`` set in the padding arm whatever the space, as top mutant 3
     - ``client word 2078 written as d1d6...``, expected zero padding, edge 32003

Top mutant 3 is killed here. Sign-off runs only the top bench, so its count of the top draw does not change,
and mutants 3 and 12 still survive there. Mutant 12 lies in the distributor, outside this bench.

The bench leaves the FIFO's ``clear`` input, its BIST ports, ``test_mode``, ``scan_en`` and ``axi_aresetn``
at rest. The order in which the top's divided clock runs the two domains in a zero-delay simulation is left
to the top bench.

Running
-------

``tests/fifo/fifo.mk`` holds the targets::

    make check-fifo
    make fifo-top-occupancy

``check-fifo`` takes the bench's RTL files from the design file, writes its file list and log to
``build/fifo``, and passes only with a zero exit, ``BENCH PASS`` as the last bench line and no failure line
within 10 minutes. ``FIFO_RTL`` replaces the RTL files, ``FIFO_RUN`` the plusargs (``+seed=N``) and
``FIFO_OUT`` the folder. ``fifo-top-occupancy`` prints the highest occupancy of each run of the top bench and
takes about 30 s.

Spare cells
===========

The spare-cell islands of both levels and the revision cells of the top are checked in the final DEF by
``scripts/check_spares.py``. The mix of an island is that of the specification, section Spare cells, and the
revision cells are those of its section Revision field. The check reads the instance names, masters,
placement and nets that the layout holds, and it holds every island to its full mix, except that an island
may lack spare flops that placement removed (specification, section Spare cells). A spare scan flop may be
any drive of SDFH, because timing repair may resize it. Every other spare cell must
keep its master.

Rules
-----

* Every instance whose name starts with ``spare_`` is named ``spare_iNN_KIND_N``, sits on its kind's master
  and is fixed. The islands are numbered from 0 without a gap, and each holds the mix exactly, with the
  indices of each kind counting from 0, except for spare flops, of which an island holds the mix's number
  or fewer. At least one island keeps spare flops, and the number that do is reported.
* Every point of the rows lies within 40 um (straight-line) of an island centre. The points are taken every
  1 um along the middle line of each ``ROW`` of the DEF, and an island's centre is the centre of the
  bounding box of its cells. For each kind, the largest distance from a row point to the nearest cell of
  that kind is reported with no limit.
* Every input of a spare gate is on a net driven by a tie-low cell of the same island, and the D input of
  every spare flop on a net driven by the island's tie-high cell, with no other pin on those nets. Every
  output of a spare gate has no net, or a net with no other pin, and so has the tie-high cell's output in an
  island without spare flops.
* The SE input of every spare flop traces back to the ``scan_en`` port, and its CLK to the root of a clock
  tree, through buffers, inverters and clock gates with an even number of inversions. The root is the
  ``clk`` port, except in the AXI box of the top, whose spare flops are on the AXI clock (the tree behind
  ``u_clock_reset.u_clock_mux.u_mux``). The top must have at least one such flop, each within 40 um of the
  nearest AXI register (a flop of ``u_axi_regs``). The flops of one island share one clock.
* Every spare flop is on a scan chain. The chain file of ``check-chains-LEVEL`` gives only the length and
  inversion of each chain, so the check traces the chains again in the same DEF with the tracer of
  ``scripts/scan_chains.py``, and each chain of the file must be traced at the file's length.
* At the top, the two cells of each revision bit stand within 5 um of each other (centre to centre), exactly
  one of them drives a net with loads, and the bits read version 3. The position of each pair and the
  distance from its midpoint to the nearest flop of ``u_tap.dr_shift`` are reported.

Running
-------

``scripts/spares.mk`` holds the targets, with each level's mix, the 40 um reach and the version as
variables::

    make check-spares-hpce_partition CHECK_STAGE=6_final
    make check-spares-hpce CHECK_STAGE=6_final
    make check-spares-bad CHECK_STAGE=6_final

A level's target first traces its scan chains as ``check-chains-LEVEL`` does (the top's target traces the
partition's too), and then reads ``CHECK_DEF_LEVEL`` with ``CHECK_LEFS_LEVEL`` and the chain file. The check
prints a ``pass`` or ``MISS`` line with its figure for each rule, and ``note`` lines for figures without a
limit. It exits with 1 on any miss, and with 2 when an input is missing or a line of it cannot be read. The
partition's target takes about 12 s and the top's about 35 s, chain traces included.

Results
-------

The figures come from the two level targets with ``CHECK_STAGE=6_final`` on the final DEFs of release 2.2
(run R27, partition DEF 8168e71349e80d3b and top DEF 292d29799cbd829a).

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - islands, spare cells
     - 16, 736
     - 34, 354
   * - farthest row point from an island centre
     - 35.5 um (96,411 points on 1,581 rows)
     - 37.0 um (219,682 points on 2,900 rows)
   * - farthest row point from a cell of each gate kind
     - 34.6 to 35.8 um
     - 36.9 to 37.7 um
   * - farthest row point from a spare flop
     - 36.1 um
     - 204.0 um
   * - tied inputs, open outputs
     - 1,344, 592
     - 626, 306
   * - islands with spare flops
     - 16 of 16
     - 14 of 34
   * - spare flops on ``clk``, on the AXI clock
     - 80, 0
     - 12, 2
   * - spare flops on the chains
     - 80 of 80
     - 14 of 14
   * - misses
     - 0
     - 0

The top's 20 islands without flops lie where fewer than 8 working flops stand within 20 um (the south
corridor, the outer ends of the strips and parts of the spine), and the build's list
(``reports/spare_flops_removed.txt``) names their flops. The AXI-clocked flops are those of islands 0 and 23, at most 7.1 um from an
AXI register.

The revision cells of the top read version 3, each pair 0.16 to 0.31 um apart and next to the flop of
``u_tap.dr_shift`` that captures its bit:

.. list-table::
   :header-rows: 1

   * - bit
     - driving cell
     - high cell at (um)
     - low cell at (um)
     - nearest ``u_tap.dr_shift`` flop
   * - 0
     - high
     - (276.02, 192.11)
     - (276.18, 192.11)
     - 0.6 um
   * - 1
     - high
     - (276.24, 193.19)
     - (276.40, 193.19)
     - 0.6 um
   * - 2
     - low
     - (275.16, 192.38)
     - (275.32, 192.38)
     - 0.7 um
   * - 3
     - low
     - (270.51, 189.13)
     - (270.35, 189.41)
     - 0.6 um

Failing inputs
--------------

``check-spares-bad`` writes two altered copies of the partition's DEF to ``build/spares-check``. In
``open_input.def`` the B input of ``spare_i03_nand2_1`` is taken off its tie net, and ``no_island.def``
lacks the cells of island 9 and their connections. The target passes only when each copy fails the check
with a miss of the rule that it breaks, and that rule passes on the unaltered DEF. On the partition's final
DEF both copies fail:

.. list-table::
   :header-rows: 1

   * - copy
     - misses
   * - ``open_input.def``
     - ``spare_i03_nand2_1/B`` on no net
   * - ``no_island.def``
     - a row point 65.4 um from the nearest island centre, island 9 missing from the numbering, a chain that
       ends at an undriven net, and the spare flops of that chain off the chains

Not covered
===========

The bench cannot see inside the device, so these items are left to other checks:

* that no two lanes request one bank in one cycle, and the length of the pass and of the write-back, which
  the partition's RTL asserts and which show here only as frame latency
* even FIFO occupancy as an event, which shows here only through exact data at 511 cycles a frame, and
  which the client FIFO bench reaches at the unit level
* a BIST failure, because the SRAM model has no fault injection, so a fail bit is never seen set and
  mutants in the comparators survive
* scan capture, and the order and content of the flops in each chain, which only the shift's delay shows
* a carry out of the low byte of LONG_FRAMES, counter wrap at 2^32, and CLEAR_COUNTERS in the same cycle
  as a counted event
* values of ``LANES`` other than 4
