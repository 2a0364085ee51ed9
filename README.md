# Zafran-HPCE

Zafran-HPCE is the half-product code encoder of one 400G port of a 1.6T short-reach optical DSP, in ASAP7 at
1.5625 GHz. Payload enters from the framer as a 256-bit valid/ready stream, and frames of 130,816 bits leave
to the transmit DSP as a 256-bit stream, one frame every 511 cycles. Each frame is a symmetric 512 x 512 array
whose rows are extended BCH(512,493) codewords. The top `hpce` holds the client FIFO, the distributor, the
output sequencer, the AXI4-Lite registers, a JTAG TAP and the memory BIST controller, and deals frames to four
copies of the hardened partition `hpce_partition`, which encode them in two folded triangles of SRAM each.

![Top level after routing, with the placement density](doc/images/hpce.png)

`doc/images` also holds the top's supply grid (`hpce_grid.png`) and clock nets (`hpce_clock.png`), and the
same three pictures of the partition. They are made by `make final-hpce final-hpce_partition`.

## Status

The design is not signed off. The partition gave SIGNOFF PASS in a whole, recorded sign-off run (R17). The
top's whole, recorded run on the same build (R17) passed 27 checks, slack in every mode and corner, IR drop
and all four goals among them, but failed DRC on its M9 straps, which were 6 um wide against the rule's 2 um,
and left the mutant item open (25 of 30 caught, 26 needed). The M9 straps were then rebuilt as pairs of 2 um
straps (R18). Sign-off's DRC, IR, power and slack checks were started on the R18 layout and had not ended
when this commit was made, so the R18 layout is not yet judged by sign-off. No whole sign-off of the top has
been run on it.

Every figure below comes from run R17, the layouts that the two whole sign-off runs judged, except where R18
is named. The sign-off figures of both levels are recorded in `runs/signoff.csv`. The records are in `runs/`.

| target | limit | partition | top | measured by |
|---|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | 0 ps | +38.7 ps | +17.8 ps | sign-off |
| hold slack, every mode, SS, TT and FF | 0 ps | +6.8 ps | +12.4 ps | sign-off |
| static IR drop | 0.5% partition, 1.9% top | 0.342% | 1.085% (6.83 mV, VSS); R18 not yet measured | sign-off (estimate: typical-only SRAM power) |
| die area (outline) | 39,343 and 234,370 um2 | 39,342.8 um2 | 234,369.4 um2 | sign-off goal |
| flat timing across the hierarchy, SS setup and FF hold | 0 ps | | setup -3.0 ps (func, capture, mbist, jtag), hold +12.6 ps | own check (`make checks`) |
| clock insertion delay | 645 ps (765 ps divided) | 231.2 ps | 547.0 ps clk, 639.0 ps axi_clk | own check |
| skew within a partition and across | 60 ps and 120 ps | 35.2 ps | 46.7 ps across | own check |
| SLVT share of cells | 25% | 0.7% | 0.1% | own check |
| hold buffers and delay cells | under 7% of cell area | 1.45% | 6.00% | own check |
| partition utilization (cells and SRAMs over the core) | 62% | 62.0% placed, 62.8% final | | own check |
| plain channel width | 12 um | | 11.99 um | own check |
| scan chains, each within 2% of its group's mean | 16 a partition, 8 at the top | 16, 0.08% | 8, 0.14% | own check |
| scan hop, flop to flop | 25 um | 42.5 um (3 hops over) | 217.8 um (16 hops over) | own check |
| scan shift through every chain, final netlists | 0 mismatches | 0 in 16 chains | 0 in 72 chains | own check |
| no unknown control output after reset, final netlists | 0 | 0 | 0 | own check |
| frame period on the line | 511 cycles | | 511 | bench, workload |
| last client beat to last line beat | 2,300 cycles | | 1,796 (workload), 2,266 worst | bench, workload |
| memory BIST on 36 SRAMs | 20,000 cycles | | 3,981 (RTL and final netlists) | bench and own check |
| DRC | no class beyond a stock block's | pass | R17: 24 M9.W.5 (6 um M9 straps); R18 not yet measured | sign-off |
| mutants caught | 26 of 30 | 27 of 30 | 25 of 30 | sign-off |
| cells | | 73,949 | 17,172 own, 272,680 in all | sign-off |

Open items, each in `signoff/pending` with its cause:

- DRC of the top: R17 failed rule M9.W.5 on its 6 um M9 straps. R18 rebuilt them as pairs of 2 um straps,
  which the derivation in the specification puts at 6.0 mV (0.95%); sign-off has not yet judged the R18
  layout, and a whole recorded run of the top on it is the next step.
- The bench catches 25 of the top's 30 drawn mutants against the 26 needed. No test at the ports shows the
  five survivors, and an equivalence proof of one of them ended undecided, so they stand as misses (the
  verification document, section Mutants).
- Flat timing of the top with the four partitions misses setup by 3.0 ps (3.4 ps on R18) on three line
  outputs in the func, capture, mbist and jtag modes. In the flat netlist the port budget counts from the mean
  clock arrival of every register, the partitions' included, which the SLVT partition trees made 64 ps
  earlier than the launching register; the top's own constraints, with the partitions as abstracts, count it
  from the top's registers, where sign-off passes. A setup margin in the flow's repair was tried and lost in
  detailed routing.
- Scan hops exceed 25 um: 3 in each partition (longest 42.5 um) and 16 at the top (longest 217.8 um), where
  the top's registers stand in islands 36 to 90 um apart along the strips and the spine.
- The testbenches still repeat a few blocks (the AXI handshake loops of the top bench, the reset check loop of
  the two reset benches, and the partition's port list in its reset and scan benches), which were not
  factored out in this round.
- `make signoff` has not been run from a clean checkout, and no release has been tagged.

## Building

The design is built and checked by make from this checkout and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the flow at full size at every level, early sign-off on each placed level, and the floorplan check |
| `make place` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | the project's own checks (reset, scan shift, chains, layout figures, flat timing) on a chosen stage |
| `make handoff` | the hand-off views of both levels (`doc/handoff.rst`) |

`make ci` took 39.5 minutes from a clean clone of commit 1b2cdf5 on this machine's 15 cores, while a sign-off
run shared them, and exited 0 (23.5 minutes unloaded for commit 593c030).

Build results go to `build/`, which can be a link to a cache folder. A stage runs again only when the content of
its inputs changes.

The sign-off command `signoff` is a tool that the project needs: it is the project's sign-off, configured in
`signoff/`. The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose
README gives their versions and which tool runs each step.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the specification: frame format, code, fold, data flow, budgets, clocks, modes, floorplan, clock tree, power grid and test |
| `doc/interface.rst` | ports, registers, TAP, BIST sequence, resets and contention |
| `doc/integration.rst` | what a chip needs to place and hook up the block |
| `doc/handoff.rst` | the hand-off views and their formats |
| `doc/design_review.rst` | the review of the plan and the tests that cover its findings |
| `doc/verification.rst` | the testbench, its runs and the mutants |
| `runs/` | the table of runs and a record of each run that decided something |
