=====================================
Zafran-HPCE encoder specification
=====================================

Zafran-HPCE is the half-product code encoder of one 400G port of a 1.6T short-reach optical DSP. It takes
payload from the framer as a 256-bit valid/ready stream at 1.5625 GHz and sends encoded frames to the transmit
DSP as a 256-bit stream, one frame of 130,816 bits every 511 cycles. The block is built in ASAP7 as two levels:
the top ``hpce`` and the hardened partition ``hpce_partition``, which is placed four times. The ports,
registers and test access are specified in the interface specification. This document gives the frame format,
the data flow, the timing budgets, the floorplan and the test architecture.

Frame and code
==============

A frame is a symmetric 512 x 512 binary array A with a zero diagonal, with rows r and columns c numbered from
0. Every row is a codeword of the extended BCH(512,493) code. Columns 0 to 492 carry information, columns 493
to 510 the 18 parity bits of the two-error-correcting BCH(511,493) code, and column 511 the overall parity, so
that every row has even weight.

The code is defined over GF(2^9) with the primitive polynomial p(x) = x^9 + x^4 + 1. Its generator is the
product of the minimal polynomials of alpha and alpha^3:

.. list-table::
   :header-rows: 1

   * - polynomial
     - value
     - hexadecimal
   * - m1(x)
     - x^9 + x^4 + 1
     - 0x211
   * - m3(x)
     - x^9 + x^6 + x^4 + x^3 + 1
     - 0x259
   * - g(x)
     - x^18 + x^15 + x^12 + x^10 + x^8 + x^7 + x^6 + x^3 + 1
     - 0x495C9

Column c of a row is the coefficient of x^(510-c) in the row's code polynomial. Encoding is systematic: the
parity polynomial is the information polynomial times x^18, modulo g(x). Its coefficient of x^17 is column
493 and its coefficient of x^0 is column 510. Column 511 is the XOR of columns 0 to 510.

Parity vectors
--------------

The code is linear, so the parity of a row is the XOR of a fixed 19-bit vector h(c) over every information
column c whose bit is set. Bit k of h(c) belongs in column 493 + k. For k from 0 to 17 it is the coefficient
of x^(17-k) in x^(510-c) mod g(x), and bit 18 is the inverse of the XOR of bits 0 to 17. The parity vector of
row r is written P(r). For the columns 493 to 511, h(c) is defined as zero.

Information and corner
----------------------

The information region is the upper triangle of rows and columns 0 to 492 (r < c <= 492), which is 121,278
bits a frame. Rows 0 to 492 have only client bits in their information columns, by symmetry. Rows 493 to 511
are the corner rows. Their information bits are the parity bits of the other rows, because A[493+k][c] =
A[c][493+k] is bit k of P(c). Their parity follows from these, so the 19 x 19 corner square is

    A[493+k][493+m] = XOR over c <= 492 of P(c)[k] AND h(c)[m].

The square is symmetric and has a zero diagonal, because A is symmetric with a zero diagonal and every row's
parity is linear in the row. The whole array therefore consists of codewords in every row and every column.

Payload order
-------------

The information bits are carried in fold order (see Fold): word w from 0 to 255, and inside a word its
information positions in ascending order. Word w has the information positions 19 to 492 without position w
(473 bits) when w >= 19, and the positions w + 1 to 492 (492 - w bits) when w < 19. Payload bit n is bit
n mod 256 of client beat n / 256. A frame is 474 beats. The last beat carries 190 bits in its bits 0 to 189,
and its bits 190 to 255 are ignored.

Line order
----------

A frame leaves as its 130,816 stored bits in word order (w from 0 to 255), each word as its positions 0 to 511
in ascending order without position w, which is 511 bits a word. Stream bit s is bit s mod 256 of line beat
s / 256. A frame is exactly 511 beats. The first beat is marked by ``line_first`` and the last by
``line_last``.

Fold
====

Only the 130,816 bits above the diagonal are stored, in 256 words of 512 bits. Word w holds:

.. list-table::
   :header-rows: 1

   * - position p
     - content
   * - p > w
     - A[w][p], the segment of row w
   * - p = w
     - 0 (unused)
   * - p < w
     - A[511-w][511-p], the segment of row 511 - w, mirrored

Every element above the diagonal is stored exactly once, and every bit-to-row mapping is a fixed wire. The
parity of row w lies at positions 493 to 511 of word w, and the parity of row 511 - w (or, for w < 19, its
corner segment) at positions 0 to 18.

A word is split into four 128-bit chunks. Chunk k holds positions 128k to 128k + 127, with position 128k + i at
bit i, and is stored in SRAM bank k of a triangle at address w. Viewed as 4 x 4 blocks of 128 x 128 bits, each
bank and half of the word range holds one block:

.. list-table::
   :header-rows: 1

   * - bank
     - words 0 to 127
     - words 128 to 255
   * - 0
     - (0,0) with p > w, and (3,3) mirrored with p < w
     - (2,3) mirrored
   * - 1
     - (0,1)
     - (1,1) with p > w, and (2,2) mirrored with p < w
   * - 2
     - (0,2)
     - (1,2)
   * - 3
     - (0,3)
     - (1,3)

Partition
=========

A partition encodes every fourth frame. It holds two triangles (T0 and T1) of four banks each, eight
``fakeram_256x128`` in all. Each triangle passes through these states, and the two triangles are used in turn:

.. list-table::
   :header-rows: 1

   * - state
     - unit
     - cycles
   * - free
     -
     -
   * - filling
     - fold writer
     - 474 beats, paced by the client
   * - pass
     - row lanes
     - 512 plus pipeline
   * - write-back
     - write-back and corner unit
     - 512 plus pipeline
   * - encoded
     - waits for the output sequencer
     -
   * - draining
     - drain
     - 511

Frames are encoded and drained in the order in which they arrive. While one triangle fills, the other can be
in any later state.

Fold writer
-----------

The fold writer unpacks the 474 beats of a frame into 256 words in payload order. It inserts a zero at the
diagonal position and zeros at the parity positions (0 to 18 and 493 to 511), and writes whole words to all
four banks of the filling triangle. The parity positions therefore hold zeros during the pass.

Row work
--------

Each row lane owns one block row, which is 128 rows and an accumulator of 19 bits for each of them. A 128-bit
read is used in two ways.

* Folded-row read: the 128 bits are row bits of one row, and the lane's BCH network adds their parity into
  that row's accumulator.
* Transposed column read: bit i is a column of another row, because A is symmetric. The lane XORs h(j) into
  the accumulator of every row whose bit is set, where j is the row of the word that was read.

A lane reads the four blocks of its block row. Blocks right of the diagonal are folded-row reads, blocks left
of it are transposed reads of the stored block (j,i), and the diagonal block is both, masked at the diagonal.
That is 512 reads for each block row. The reads of a lane fall unevenly on the banks, so the pass follows a
fixed table of four phases of 128 cycles. Each phase is a permutation of the banks, so two lanes never ask for
one bank in the same cycle:

.. list-table::
   :header-rows: 1

   * - phase
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - A
     - (0,0) bank 0
     - (1,0) bank 1
     - (2,0) bank 2
     - (3,0) bank 3
   * - B
     - (0,3) bank 3
     - (1,2) bank 2
     - (2,2) bank 1
     - (3,2) bank 0
   * - C
     - (0,1) bank 1
     - (1,3) bank 3
     - (2,1) bank 2
     - (3,3) bank 0
   * - D
     - (0,2) bank 2
     - (1,1) bank 1
     - (2,3) bank 0
     - (3,1) bank 3

Block (i,j) with i > j is the transposed read of the stored block (j,i). Because the parity positions hold
zeros during the pass, no row needs another row's result and the order of the reads within a phase is free.
After the pass, every row below 493 holds its final parity P(r).

The sizing parameter ``LANES`` of ``hpce_partition`` is 4. The design is built and verified at 4 only, and an
assertion stops simulation at any other value. The pass takes 518 cycles from its start to the start of the
write-back: 512 reads and 6 cycles of pipeline.

Write-back and corner
---------------------

The write-back unit writes the parities into the triangle by read-modify-write, because the SRAM has no bit
mask. Banks 3 and 0 work in parallel:

.. list-table::
   :header-rows: 1

   * - bank
     - words, in order
     - content
   * - 3
     - 0 to 255
     - P(w) of row w, bit k at chunk bit 109 + k
   * - 0
     - 255 down to 19
     - P(511-w) of row 511 - w, bit k at chunk bit 18 - k
   * - 0
     - 18 down to 1
     - corner segment, chunk bits 0 to w - 1 only

That is 256 and 255 read-modify-writes of two cycles each, so the write-back takes 514 cycles including its
pipeline. The accumulators of each lane rotate by one row every two cycles during the write-back, and the
corner unit takes two rows a cycle from their heads. The corner is complete after about 258 cycles, well before
bank 0 reaches word 18 at cycle 476. The rotation shifts in zeros, so the accumulators are clear for the next
pass.

Drain
-----

On ``out_start`` the drain reads the words in order, all four banks at one address, removes position w and
packs the 511 remaining bits of each word into 256-bit beats in line order. The drain reads 512 bits for each
511 that it sends, so its reads run ahead of the beats. The first beat leaves 8 cycles after ``out_start`` at
the partition's pins, and the 511 beats follow without a gap.

Top
===

Client interface
----------------

A frame ends at ``client_last``. A frame with fewer than 474 beats at ``client_last`` is completed with zero
beats, during which ``client_ready`` is low, and is counted as a short frame. The beats after the 474th up to
``client_last`` are discarded with ``client_ready`` high, and the frame is counted as a long frame. The first
beat after a reset starts a new frame, so that alignment returns at the next ``client_last`` after any
disturbance.

Client FIFO
-----------

The client FIFO holds one frame: 512 entries of 256 bits in four SRAMs, as two banks of two SRAMs. Even
entries are in bank 0 and odd entries in bank 1. A write and a read of the same bank in one cycle collide at
even occupancy. The write wins and the read waits one cycle, which makes the occupancy odd again, so the FIFO
sustains one beat a cycle in and out. Entry e is at address e / 2 of bank e mod 2, and each bank is two SRAMs
side by side (bits 127 to 0 and 255 to 128).

FIFO_PEAK is a 10-bit register in the counters beside the FIFO's occupancy register. It holds the highest
occupancy since the last reset or clear, is cleared with the counters and is read through the AXI
read-data multiplexer (interface, section FIFO_PEAK).

Distributor and output sequencer
--------------------------------

The distributor deals whole frames round-robin: frame n goes to partition n mod 4, once that partition reports
a free triangle on ``in_free``. The frame bus is broadcast to all four partitions with a separate valid for
each, and is pipelined along the spine. The output sequencer starts the drains in frame order, back to back, so
that the line carries 511 beats a frame without a gap while frames are ready. The partitions' output buses are
combined by OR, because a partition drives zeros while it does not drain, and every partition has the same
pipeline depth to the line pins. The data stages of that pipeline have no reset, so the line register takes
the combined data only together with its valid, and ``line_data`` stays 0 after a reset of any length.

Latency and pacing
------------------

The line has no backpressure, so the latency bound is kept at the input. The bound is that a frame's last line
beat leaves within 2,300 cycles of its last client beat.

A frame that finds the line free has a fixed latency D from the cycle in which its 474th beat is written
into the client FIFO (its commit) to its last line beat. It is made of the FIFO and bus pipelines, the pass,
the write-back, the drain's 511 beats and the output pipeline, and measures 1,574 cycles for partitions 0
and 2 and 1,575 for partitions 1 and 3, which take the frame bus one stage later. D and the 2,300-cycle bound
count ``clk`` edges from the edge at which the client beat is taken (the 474th for D, the frame's last for the
bound) to the edge that ends the cycle in which ``line_last`` is 1. A frame that finds the line busy waits for
the frames before it, each of which occupies the line for 511 cycles.

The client interface keeps the line backlog B, the number of cycles until the line will have sent every
committed frame. B falls by one every cycle down to 0, and at a commit it becomes max(B + 510, D_FIXED), with
D_FIXED = 1,600 as a bound on D. A frame committed with backlog B therefore leaves no later than
max(B + 510, D_FIXED) + 1 cycles after its last beat. To keep that within 2,300 cycles, a beat that can be the
last of a frame is accepted only while B <= 1,787, and only while B <= 1,277 when another commit is already in
flight. ``client_ready`` is registered. Its next value is computed from the registered state and from the
current ``client_valid`` and ``client_last`` at the port, so that ``client_ready`` falls in the cycle after a
short last beat and a one-beat frame cannot queue behind two paddings. Beats past the 474th, which are
discarded, are accepted without the backlog condition. Padding adds at most 476 cycles to a short frame, which
then leaves within D_FIXED + 476 = 2,076 cycles.

At a sustained client rate, B settles near 1,787 and the client is held to one frame every 511 cycles, the line
rate. A burst after an idle period is accepted at one beat a cycle until the backlog builds up.

Two triangles in each partition are enough. A triangle holds a frame for its fill, pass, write-back, waiting
time and drain, about 2,100 cycles at line rate, and is needed again four frames later. With the backlog
bounded as above, the frame eight frames earlier has always left the line before the next frame for the same
triangle starts to fill.

Size and outline
================

The first synthesis gave 70,058 cells for a partition at LANES = 4 and 9,796 for the top's own logic, about
290,000 cells for the block against the 324,000 of the first estimate. LANES is at the top of its accepted
range, so the planned size is the measured one: about 66,000 cells a partition and 10,000 at the top. No logic
was added to reach a size.

A partition holds about 12,400 um2 of cells after scan insertion and repair, and 11,400 um2 of SRAMs and taps.
At 62% utilization that needs a core of 38,400 um2, which is 229.5 x 167.7 um. The top is two partitions and
the plain channel wide, and two partitions, the spine and a routing corridor under the south row high. The
west and east strips take the rest of the width that the 1.5:1 ratio gives.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - partition die
     - 231.66
     - 169.83
     - 0.0393
   * - top die
     - 592.92
     - 395.28
     - 0.2344

The RTL is frozen from the first full layout pass on. A later change to it needs a reason from a report, a
review or a failing test, and is recorded with that reason.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - port ``clk`` at the southwest corner
     - 640 ps, 10 ns in shift
   * - ``axi_clk``
     - divide-by-two register at the top, forwarded on ``axi_aclk``
     - 1,280 ps
   * - ``tck``
     - port ``tck``, asynchronous
     - 20 ns

``axi_clk`` is derived from ``clk`` with a fixed phase, so paths between the two domains are synchronous and
are timed. Only the TAP's ``tck`` domain is asynchronous. The test and BIST requests cross from ``tck`` into
``clk`` through two-stage synchronizers. The BIST status crosses back as four flags, each through a
synchronizer of its own: busy, pass, fail and the taken request, a registered copy of the request in ``clk``.
A run starts at the edge where that copy rises, unless a run is in progress or the core is in reset. Pass and fail never change together, so a capture sees a run's outcome either
before or after a change. The controller clears the outcome at the edge that takes a request, and the TAP
hides it from the request until one ``tck`` edge after it sees the request taken, so it never shows an outcome
from before the request, however long ``tck`` stops. The fail bits come from a copy that changes only where
fail rises, and that a core reset leaves as it is. The TAP takes them only while it sees fail, which it can
see only a ``tck`` period or more after the copy changed.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect
   * - ``rst_n``
     - ``clk`` at both levels
     - asserted asynchronously, released through a synchronizer at the top; the partitions get it
       synchronized
   * - ``axi_aresetn``
     - ``axi_clk``
     - AXI slave and control registers
   * - ``trst_n``
     - ``tck``
     - TAP
   * - power-on
     - divide-by-two register
     - asserted only while ``rst_n`` and ``axi_aresetn`` are both low, through a ``clk`` synchronizer of its
       own, so that ``axi_clk`` and ``axi_aclk`` keep full phases through either reset alone

While ``test_mode`` is 1, the reset wrappers pass the reset ports straight through instead of the synchronizer
outputs, so that shifting a pattern through a synchronizer cannot reset the chains. The outcome of each reset
alone in mid-traffic is given in the interface specification.

.. list-table::
   :header-rows: 1

   * - mode
     - held
     - clocks
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - ``clk``, ``axi_clk``, ``tck``
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` at 10 ns; the AXI domain is clocked by ``clk`` through the test clock mux
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0
     - ``clk``, and ``axi_clk`` at speed
   * - mbist
     - ``bist_mode`` 1
     - ``clk``, ``axi_clk``, ``tck``
   * - jtag
     - ``test_mode`` 0, ``scan_en`` 0, TAP registers free
     - ``clk``, ``axi_clk``, ``tck``

The partition has the modes func, shift, capture and mbist. The AXI domain's test clock mux selects on
``scan_en``: ``clk`` in shift and the divided clock in capture. The divide-by-two register is left off the
chains and held cleared while ``scan_en`` is 1. ``scan_en`` changes only while ``clk`` is stopped low, so the
first capture pulse gives the AXI domain a known edge.

Test
====

Scan
----

Every register is on a scan chain except the TAP's registers, the registers of the clock and reset unit (the
divide-by-two register and the reset synchronizers) and the synchronizers that carry ``test_mode`` and the
BIST request into ``clk``. These set and hold the test mode and the resets, so shifting must not change them. Muxed-D scan flops are used. The clock gates' test enable is ``scan_en``, so the gates are
open in shift and follow their functional enables in capture, and a fault in an enable is seen by the
patterns. Each partition instance has 16 chains and the top has 8, for the tester's 72 channels (channels
16p to 16p + 15 belong to partition p, 64 to 71 to the top). Each chain is within 2% of its group's mean
length and is stitched in placement order with no flop-to-flop hop over 25 um. A lockup latch ends every
partition chain before its ``scan_out`` pin, and sits wherever a top chain passes between clock branches.

The chains are stitched two or three times. The first stitch follows the global placement, so that the repairs see
the scan nets. Once the flops are legal, every edge of their minimum spanning tree that is longer than 10 um
(a gap between two groups of flops) is closed by a row of the nearest flops, moved into it 7 um apart: any
order crosses such a gap out and back, so the row carries two lanes. The chains are then stitched again. At the top
the gaps are closed again and the chains stitched a third time after the clock tree and its setup repair,
which move flops there by up to 13 um, so that hold repair sees the final scan nets; the partition's flops
move little after placement. Each stitch orders all scan flops of the level together along their minimum
spanning tree: a depth-first walk emits a flop on the way down at even depth and on the way back at odd depth,
so that two flops one after the other are at most three tree edges apart, and or-opt moves (a run of one to
three flops moved between two neighbours) and 2-opt moves (a stretch reversed) then shorten the order without
making any hop longer than 20 um. A hop still over 20 um is replaced, where that shortens it, by the
reversal of a stretch next to it (up to 40 flops) whose two new hops are shortest. The order is cut into
chains of equal length, and a lockup latch sits wherever it changes clock branch. A nearest-neighbour order, used before, ran into dead ends and jumped back
across the block. The line pins take 160 um of the east edge, level with the spine: spread over the whole
edge, they drew their registers into a sparse column whose gaps no order could cross within the limit.

``scan_en`` is held by case analysis in every mode, so the layout's timing gives its buffer tree no
transition. Each repair of slew and load therefore lets it switch in the mission mode and holds it low again
afterwards, and the tree is rebuilt for the flops' places after every move. A tree kept from the first
repair left a BUFx2 driving a flop 145 um away, at 0.395 ns against the 0.32 ns limit.

Memory BIST
-----------

One controller at the top runs March C- on all 36 SRAMs at once through a broadcast command bus. Each SRAM
wrapper compares its own read data and keeps a sticky fail bit. The elements are up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), which is ten operations a word and 2,560 cycles for all
SRAMs.

The fold writer and the drain cannot wait, so BIST never shares an SRAM with traffic. A run requested through
the TAP stops the client at the next frame boundary, or after 4,096 cycles of waiting, when the frame in
progress is closed as a short frame. The controller then waits until the FIFO and every triangle are empty and
the line is idle, takes the SRAMs through the mux in each wrapper, runs March C-, and releases them with the
FIFO and triangle states cleared. The run takes about 2,600 cycles plus the time for the frames in flight to
leave, and at most 20,000 cycles.

TAP
---

The TAP is an IEEE 1149.1 state machine with the instructions IDCODE (the default), BYPASS, BIST and SCAN_MODE.
It has no boundary-scan register, because the block has no pads.

Floorplan and clocking
======================

The outline is 1.5:1, set by the block's slot beside the framer. The partitions stand in a 2 x 2 grid. The
client FIFO and the distributor sit in a west strip with the client pins along the west edge, and the
sequencer and the line pins sit in an east strip. A horizontal spine between the partition rows carries the
frame bus and the combined output of the west partitions eastward, and holds the registers, the TAP and the
BIST controller. The vertical channel between the partition columns is a plain channel of at most 12 um. The
south row of partitions is mirrored so that its pins face the spine. AXI, JTAG and scan pins are on the south
edge, and the clock pin at the southwest corner.

In a partition, the eight SRAMs stand in a row along the edge opposite the pins, as four face-to-face pairs
{T0 bank k, T1 bank k}, so that the pins of a pair face the column between them. Bank k's arbiter, request
registers, write mux and BIST comparator sit in that column. The lanes fill the band between the SRAM row and
the pin edge, with the fold writer on the west side and the drain on the east side.

The clock runs from the southwest corner north through the west strip and east along the spine to a root at
the centre, then in balanced branches to the four partition clock pins and the top's registers. The insertion
delay is at most 645 ps (765 ps to the divided clock's registers), and the skew at most 60 ps within a
partition and 120 ps across partitions.

Power enters from M9 bumps at a 50 um pitch. Each level has M1 and M2 rails and M5 and M6 straps, and the
partition's supply pins are its M6 straps. The top adds M7 straps that land on the partitions' M6 and an M8 and
M9 mesh. The IR-drop limit of 3% at 1.25 times peak power is 2.4% at the workload's power, shared as 1.9% for
the top and 0.5% for the partition.

A partition's utilization is the area of its standard cells (taps included) and SRAMs over its core area,
measured on the placed layout, before the clock tree and hold repair add cells. The outline was sized for
62% so measured, and the final layout's figure is reported beside it.

Clock tree
----------

The partition's tree is built from its clock pin at the middle of the south edge with SLVT buffers, which
take its insertion delay from about 275 ps to about 230 ps. At the top, the trunk from the clock pin to the
root at the centre and the root buffer are SLVT, since every register shares them. The top's branches stay
LVT: built in SLVT they arrived less evenly at the fast corner, and hold repair needed half as many buffers
again. The SLVT cells are freed from the bar on SLVT for the tree builder alone. The test input of the AXI
clock mux hangs on the root output, as the divide-by-two register does, so that in shift mode the AXI
registers are clocked through the root, the mux and their own tree, 72 ps after the mean of the core
registers at FF in the R27 layout. Hold repair then adds little delay to the AXI inputs, whose setup in the
mission mode has little slack.

The skew among the top's own ``clk`` registers is at most 60 ps, taken like the other skew limits as the
spread of the late arrivals, at SS and at FF. The divide-by-two register is left out, because it hangs on
the root output ahead of the tree so that the divided clock reaches the AXI registers within 765 ps, and it
is clocked about 275 ps before the other registers. The bound is the partition's limit, since the top's
registers exchange data at the same period and uncertainty. It also lies above the 53.4 ps that the tree
builder expects of this tree (31.3 ps as built and up to 22.1 ps more from routing), so it fails a branch
that is off by more than the builder allows for and passes a rebuilt tree of the same quality. The R22
layout (the release build of commit b49e99c) gives 33.8 ps at SS and 21.3 ps at FF over 3,495 registers.

Power grid
----------

The grid is sized from the workload's current at SS. A partition draws 110 mW, which is 174 mA at 0.63 V, or
4.4 A/mm2 over its 0.0393 mm2. The whole block draws 495 mW. Each rail has a bump every 50 um in both
directions, so a bump over a partition carries about 11 mA. The sign-off analysis takes 0.40 ohm a square for
M7 to M9 (0.38 for M6), 8.2 ohm a cut for V6 and V7 and 6.3 ohm for V8.

Current flows from a bump's pad into its M9 strap, along M9 to the M8 straps, along M8 to the M7 straps,
and down through V7 and V6 onto the partition's M6 supply pins. The worst point lies midway between two
bumps along M9 and midway between two M9 straps along M8. Each strap is fed from both ends and drawn on
evenly, so its drop is I R L / 8 for the current I that it carries over its fed span L at a resistance R a
micron.

.. list-table::
   :header-rows: 1

   * - part
     - geometry
     - current
     - drop (mV)
   * - M9 straps
     - a pair of 2 um straps under each bump, bumps 50 um apart with a 16 um pad, so 34 um unfed
     - 7.5 mA over the unfed span
     - 3.2
   * - M8 straps
     - 2 um wide, 8 a bump pitch for each net (6.25 um), 50 um between M9 straps
     - 1.4 mA a strap
     - 1.7
   * - M7 straps
     - 0.544 um wide, 5.4 um apart, 6.25 um between M8 straps
     - 0.15 mA a strap
     - 0.1
   * - V7, M8 to M7
     - at least two cuts a crossing
     - 0.15 mA
     - 0.6
   * - V6, M7 to the partition's M6 pins
     - at least two cuts a crossing (M6 pins 4.32 um apart)
     - 0.10 mA
     - 0.4
   * - sum
     -
     -
     - 6.0 (0.95%)

The sum stays below the top's 1.9% share (12.0 mV) with a wide margin, and below the 1.5% that the grid aims
at to leave room for the estimate. The largest terms are the two top layers. M8 and M9 take straps of at
most 2 um, so their drop is set by the number of straps: at four M8 straps a bump pitch the M8 term was
3.5 mV, and each bump lands on two M9 straps, 3 um apart, which its pad covers. The first grid of this design
fed each bump at its centre alone, which crowds a bump's 11 mA into one node of a strap and added about 3 mV
there. A bump's pad covers the straps for 16 um, and the sources are spread over it.

The sources are three points across each strap of a bump's pair, at five places along its pad, 2,880 for
each net. The top's floorplan writes them into its report ``power_sources.toml``, and the top's sign-off
configuration includes them from ``signoff/hpce.power_sources.toml``, which ``scripts/power_sources.py``
generates from that report. ``make check-power-sources`` generates the file again from the current
floorplan and fails at the first point that differs from the committed copy, which keeps sign-off from
judging the grid on stale bump positions.

Sign-off's static IR check on the R19 layout, with the sources over each bump's pad, measured 6.56 mV
(1.04%) on VDD and 7.03 mV (1.12%) on VSS, the worst point over ``u_partition0``, at 496.8 mW, against the
derived 6.0 mV and the 12.0 mV limit.


Spare cells
-----------

Each level carries islands of spare cells for fixes in the metal layers alone. The islands are placed and
fixed with the floorplan, before any logic, so that every point of a level's standard-cell rows lies within
40 um of an island's centre, at the top too (the FIFO column, the spine, the south corridor and the east
column). The floorplan aims at 37 um, which leaves 3 um for an island's own extent. Each block of rows (rows
of equal ends stacked one above the other) gets the smallest regular grid of islands that reaches its
corners, and islands whose rows the others already reach are dropped. This gives 16 islands in a partition
and 34 at the top, one of them at the middle of the AXI box.

The mix follows what a fix in this design needs. Its logic is parity (XOR2 is a seventh of a partition's
cells), selection between words (AO32 and OR2), and control in a few gates, so an island holds inverters,
NAND2 and NOR2 for any small function, AOI21 and OAI21 for a gated term in one cell, XOR2 for a parity term,
AO22 as a 2:1 mux (the kit has no mux cell, and an island inverter makes the inverted select), a BUFx4 that
drives 100 um of wire, a scan flop for a missing register or pipeline stage, and a tie-high cell for a
constant.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - partition island
     - top island
   * - inverter
     - INVx2
     - 6
     - 1
   * - NAND2
     - NAND2x1
     - 6
     - 1
   * - NOR2
     - NOR2x1
     - 5
     - 1
   * - AOI21
     - AOI21x1
     - 3
     - 1
   * - OAI21
     - OAI21x1
     - 3
     - 1
   * - XOR2
     - XOR2x1
     - 5
     - 1
   * - 2:1 mux
     - AO22x1
     - 5
     - 1
   * - buffer
     - BUFx4
     - 3
     - 1
   * - scan flop
     - SDFHx1
     - 5
     - 1
   * - tie-high
     - TIEHIx1
     - 1
     - 1
   * - tie-low
     - TIELOx1
     - 4
     - 1

All cells are RVT. A partition's 16 islands of 46 cells make 736 spare cells, about 1% of its 75,000 cells.
At the top the 40 um reach over long, narrow rows sets the count instead: 34 islands with one cell of each
kind make about 2% of its 17,300 cells, because an island smaller than one of each kind would leave some
kinds out of reach.

Every gate input is tied to a tie-low cell of its island, at most 20 pins a tie cell, and every gate output
is left open, so spare gates never switch. A spare flop's data input is tied to the island's tie-high cell.
Tied low, the spare flops on the AXI clock had a next state that sign-off's equivalence check left
undecided, and tied high they are proved. Spare instances are named
``spare_iNN_KIND_N`` (island, kind, index), so that a later frozen table can name them as ``spare*``. Spare
gates, their tie cells and their tie nets are marked do-not-touch, so that no repair sizes, buffers or
removes them.

A spare flop takes ``scan_en`` and a clock, and joins the chains when they are stitched, like any other
flop, so that a fix that uses one keeps full scan. It is clocked from the nearest leaf of its domain: the
islands whose centre lies in the AXI box, where the AXI registers sit, clock their flops on ``axi_clk``,
and every other island on ``clk``. Once the logic is placed, a spare flop with fewer than 8 working flops
within 20 um (Manhattan) is removed, and its island goes without a flop. Standing apart it would pull the
chains out to it: the rows that close gaps in the chain order moved 285 working flops, some by 200 um, on
the first build, and the clock tree's moves then left hops over 25 um. In a partition flops lie everywhere
and every spare flop stays. At the top the south corridor, the outer ends of the strips and parts of the
spine hold no flops, and 11 of the 34 islands keep theirs, one of them on ``axi_clk``.

Revision field
--------------

The IDCODE version (bits 31 to 28) comes from revision cells in the TAP (``hpce_revision``). Each bit has a
tie-high and a tie-low kit cell, ``u_tap.u_revision.u_bitB_high`` and ``u_tap.u_revision.u_bitB_low``, and
its net is the output of one of them while the other's output is open. Synthesis keeps all eight cells by
name. After global placement each bit's unused cell is moved beside the used one, and both are marked
do-not-touch with their nets, so that the pair stands together next to the capture logic of the TAP's data
register. A metal-only change then sets the version by moving each bit's connection to the other cell of its
pair. Releases 2.0 to 2.2 read version 3 (0x34850001): bits 0 and 1 on their tie-high cells, bits 2 and 3 on their
tie-low cells.

Engineering changes
-------------------

A change after release is made on the released top's routed database, so that the partitions, their views
and every released cell that the change does not need stay as they were. The committed RTL and bench remain
those of the release, and ``make`` rebuilds the released databases unchanged. The change is a folder under
``eco/`` with patches to the RTL and the bench, named by ``ECO_CHANGE``, which the build applies to a copy of
the sources, and a flow script of the level (``flow/hpce/eco.tcl``) on the steps that any level's change
shares (``flow/lib/eco.tcl``).

The patched RTL is synthesized with the release's script and settings. The release's scan chains, lockup
latches included, and the sizes of the cells that keep their names are copied onto the new netlist by name, so
that the netlist update changes only the logic of the edit. The update pairs registers and ports by name,
keeps the cells and wires that still carry the same signals, and removes the rest. New cells are placed among
the released cells, which stay locked, at the median of the cells that drive and take their nets, with a
released cell weighing three new ones. New flops take the clock leaf of the nearest released flop on their
own clock branch and join the nearest chains, at most five to a chain and with hops under 20 um, which keeps
every chain within 1% of the mean and the 25 um hop limit. Repairs may size and buffer the new cells and
buffer the released nets that reach them; every other released cell and net is held, because estimates from
global routes read released paths up to 60 ps worse than extraction. The changed nets are routed again,
repaired on extracted wires, filled, and written with their parasitics. The change has a sign-off
configuration of its own that includes the top's locked limits and freezes the pins, their order, the
outline, the placement and the clock tree against the released database, with the change's new flops and
removed cells as its only exceptions.

Release 1.2 added FIFO_PEAK (interface, section FIFO_PEAK) and IDCODE version 2 in this way, as ECO 1 on
release 1.1's top. It needed 183 new cells and removed 26 on new base layers. Release 2.0 is a full-mask
release: the change is part of the RTL, and the islands of spare cells and the revision field (sections
Spare cells and Revision field) let the next change be made in the metal layers alone, with spare gates
wired in place of new cells and the spare cells named in the frozen table's exceptions.
