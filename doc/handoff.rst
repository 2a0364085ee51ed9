========
Hand-off
========

The block goes to chip integration as the views of its two levels: the top ``hpce``, whose layout contains
four placed copies of the hardened partition, and the partition ``hpce_partition`` itself. The views are
build results and are not committed. ``make handoff`` writes them from the layouts that sign-off judged,
that is the files named in each level's sign-off configuration, together with the report of that run.

In release 2.2 both levels come from the release build: the top from ``build/hpce``, judged by
``signoff/hpce.toml`` in the run ``build/signoff/hpce``, and the partition from ``build/hpce_partition``,
judged by its own run ``build/signoff/hpce_partition``. An engineering change on the released top has a
sign-off configuration of its own, which ``HANDOFF_TOP_SIGNOFF`` then names.

Views
=====

File names start with the level's design name. SPEF is written one file a corner when sign-off's
extraction is taken, and as a single file otherwise (see Parasitics).

.. list-table::
   :header-rows: 1

   * - file
     - level
     - content
   * - ``LEVEL/LEVEL.def``
     - both
     - final layout as placed and routed
   * - ``LEVEL/LEVEL.gds``
     - both
     - final layout, merged with the cells' and SRAMs' layouts (the top's with the partition's too)
   * - ``hpce_partition/hpce_partition.lef``
     - partition
     - abstract with pins, obstructions and supply pins
   * - ``hpce_partition/hpce_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - partition
     - timing model at each corner, as the top's sign-off reads it
   * - ``LEVEL/LEVEL.v``
     - both
     - final netlist with scan chains, fill and tap cells
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef`` or ``LEVEL/LEVEL.spef``
     - both
     - parasitics of the final layout
   * - ``LEVEL/sdc/MODE.sdc``
     - both
     - constraints of one mode, self-contained
   * - ``LEVEL/LEVEL_scan.txt``
     - both
     - scan chain description
   * - ``hpce/hpce_registers.txt``
     - top
     - TAP, BIST and register map
   * - ``manifest.txt``, ``SHA256SUMS``
     -
     - identity of the hand-off and the checksums of its files

The modes are those of the sign-off configuration: func, shift, capture and mbist at both levels, and jtag at
the top. The partition's views are the ones that the top was laid out and signed off with. The top has no
abstract or timing model of its own.

Making the views
================

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``HANDOFF``
     - ``build/handoff``
     - output folder, replaced as a whole on success
   * - ``HANDOFF_TOP_SIGNOFF``
     - ``hpce``
     - sign-off configuration that judges the top, in ``signoff/``
   * - ``HANDOFF_TOP_BUILD``
     - ``build/hpce``
     - folder of the top's final layout, by default the folder of the DEF that the configuration names
   * - ``HANDOFF_INTERFACE``
     - ``doc/interface.rst``
     - interface document that the register map is compared with
   * - ``HANDOFF_PRELIMINARY``
     - empty
     - 1 lets the views go out without a sign-off run that judged them
   * - ``HANDOFF_JOBS``
     - 2
     - layout sessions and scripts run side by side
   * - ``HANDOFF_THREADS``
     - 4
     - threads of each layout session

The target does not start any stage of the flow. It reads the final databases, netlists, DEF, GDS and views as
they stand, and it fails when any of them is missing, in a preliminary hand-off too. The top's files are
those of the configuration that ``HANDOFF_TOP_SIGNOFF`` names: its layout folder, its design file (which
lists the register RTL) and its run in ``build/signoff``. The target fails when ``HANDOFF_TOP_BUILD`` differs
from the folder of that configuration's DEF. Each level's files, its database and constraints, and
the register RTL at the top are held to that level's sign-off report. A file that the report lists must have
the digest recorded there, and any other file must be older than the report. The target fails when a level has
no report or a file does not match it, unless ``HANDOFF_PRELIMINARY`` is 1. The views are assembled in
``HANDOFF.new`` and moved to ``HANDOFF`` only when every step has passed, so a failed run leaves the previous
hand-off in place. The logs of the layout sessions are kept in ``HANDOFF.logs``. A run on both levels takes
about two minutes.

Until the top's whole sign-off run has left ``build/signoff/hpce/report.json``, the top's views can go
out only with ``HANDOFF_PRELIMINARY=1``. The manifest then gives ``signoff hpce none``, and the top's
parasitics are the flow's single extraction.

Parasitics
----------

Once a level's sign-off run has finished (its report exists), the run's extraction is handed over, one SPEF a
corner, and all three corners must be there. For the top this is the run of ``HANDOFF_TOP_SIGNOFF``. Before
that, the flow's single extraction of the final layout stands for all corners, and the manifest records which
one was taken.

Constraints
-----------

The constraints of each mode source shared files and a helper that places every port budget at the mean clock
arrival of the registers. Each mode is therefore read in a separate layout session, on the final database
with the clock tree built, the three corners loaded and the handed-over parasitics, as sign-off reads it. The
session writes the constraints back as plain SDC. Sourced files are resolved, and each budget names the
register clock pin that lies nearest the mean arrival across the corners as its ``-reference_pin``. The
written file must then read back, in a session without parasitics, into the same file, or the target
fails. Times are in ps and capacitances in fF, as in the kit's Liberty. The written file holds no comments.
The reasons for the exceptions are given beside them in the constraints of the repository.

Scan chain description
======================

The chains are traced in the final DEF from each ``scan_out`` back to its ``scan_in``, by the same reader as
the project's chain check, and written in shift order. Lines start with a keyword, fields are separated by
spaces, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``design``
     - design name
   * - ``block_chains``
     - hardened block whose chains pass through this level, and its number of chains
   * - ``chain``
     - channel, ``scan_in`` port, ``scan_out`` port, then the pairs ``length`` (scan cells), ``inversion``
       (1 when ``scan_out`` returns ``scan_in`` inverted), ``latches`` (lockup latches) and ``clocks`` (clock
       roots in chain order, separated by commas)
   * - element
     - kind, position, instance, cell, clock root, load inversion, unload inversion (indented, one line for
       each element of the chain)
   * - ``end``
     - closes the chain

The element kinds are ``flop`` (a scan flop), ``latch`` (a lockup latch, transparent while its clock is low)
and ``block`` (a chain of a hardened block, written ``INSTANCE:CHAIN``). Positions count scan cells from
``scan_in``, starting at 0. A block takes the range of positions of its chain's length, and a latch has no
position (``-``) since it adds no shift cycle. After ``length`` shift cycles the first bit shifted in is
held by the cell at position ``length`` - 1.

The clock root is the port (``clk``) or the instance whose output is the root of the element's clock
branch, after buffers, inverters and clock gates. At the top the AXI registers hang below the clock mux
``u_clock_reset.u_clock_mux.u_mux``, which passes ``clk`` in shift mode. All chains shift on ``clk``.

The load inversion is 1 when the value that a flop holds is the inverse of the bit that entered at
``scan_in`` (for a latch or block, the value at its scan input). The unload inversion is 1 when ``scan_out``
shows the inverse of that value (for a latch or block, of its scan output). The flops are scan flops whose
inverting output drives the chain, so the parity alternates along a chain. A cell inside a block is found in
the block's description, and its inversions at the top are those of the block's line added to its own,
modulo 2.

Register map
============

The map is generated from the RTL of the TAP, the BIST controller, the AXI register file and the top, taken
from the design file of the top's sign-off configuration (``rtl/top`` for release 2.2). The IDCODE is
taken from the TAP's part number and manufacturer parameters and from the VERSION parameter that selects
the revision cells. The map is compared with the Zafran-HPCE interface, sections TAP, BIST run and
Registers. The facts that both give must agree: instruction codes and data register lengths, the IDCODE and
its fields, the instruction register's length and capture value, the BIST register's fields, the BIST
controller's cycle counts, the numbering of the fail bits, and the offset, name, access, value and named
fields of each register. A difference fails the target and is printed as a ``MISMATCH`` line, with the RTL's
value first.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``tap``
     - ``ir_length`` (bits), ``ir_capture`` (value captured in Capture-IR), ``ir_reset`` (instruction after
       Test-Logic-Reset), or ``idcode`` with its value and its ``version``, ``part`` and ``manufacturer``
       fields
   * - ``instruction``
     - name and code; BYPASS has one line for each code that no other instruction uses
   * - ``data_register``
     - instruction name and length in bits
   * - ``register``
     - byte offset, name and access (RO or RW) of an AXI register
   * - ``field``
     - register or data register, bits (``MSB:LSB``, or one bit), access, and the RTL signal or constant
   * - ``bist``
     - ``stop_timeout``, ``settle_cycles``, ``result_cycles``, ``release_cycles`` and ``march_cycles`` in
       ``clk`` cycles, or ``fail_bits`` with the bits, the instance and its module

The access of a data register field is ``capture`` (loaded in Capture-DR) or ``update`` (taken from the shift
register in Update-DR). The access of a register field is ``read`` or ``write``. A read field whose source is
a constant reads that value, and a field that the interface gives as reading a fixed value (FIFO_PEAK bits
31:10 read as 0) must be that constant in the RTL. Signal names are those of the module that holds the
register, so the BIST register's fields carry the TAP's names: its synchronized busy, the pass and done that it
shows, and the BIST controller's held copy of the fail bits.

Manifest
========

``manifest.txt`` uses the same kind of lines. ``SHA256SUMS`` holds the same checksums in the form that
``sha256sum -c`` reads.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``design``
     - top design name
   * - ``commit``
     - commit of the repository
   * - ``tree``
     - ``clean``, or ``modified`` with the number of paths that differ from the commit
   * - ``preliminary``
     - ``yes`` when ``HANDOFF_PRELIMINARY`` was set
   * - ``signoff``
     - level, verdict, the report's modification time (UTC), ``judged yes`` when the level's files match
       the report, and ``run`` with the run's folder; ``none`` and the run's folder when the level has no
       report
   * - ``parasitics``
     - level, ``signoff`` or ``flow``, and the number of SPEF files
   * - ``file``
     - sha256, size in bytes, path in the hand-off, and the file it was copied from or ``written``
