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

The design is signed off on the build of run R22 (`runs/r22_scan_enable.rst`): both levels give SIGNOFF PASS
in whole, recorded sign-off runs (the partition in 28 checks and the top in 29, every mode and corner,
DRC, IR drop, mutants and the goals among them), and every own check passes on the same layouts, scan hops
included. The sign-off figures of both levels are recorded in `runs/signoff.csv`, and the sign-off output in
`runs/signoff_hpce_partition.txt` and `runs/signoff_hpce.txt`.

Since the release build R19 (tag v1.0) the scan chains are ordered along the flops' spanning tree, gaps
between groups of flops are closed by rows of flops, the line pins take 160 um of the east edge (R21), the
repairs let `scan_en` switch so that its buffer tree is rebuilt after the flops move, and the top repairs
setup to a 10 ps margin at every stage, after routing too (R22). R19 missed the 25 um scan hop limit at both
levels; R22 meets it (longest 17.5 um in the partition and 22.9 um at the top).

Every figure below comes from R22.

| target | limit | partition | top | measured by |
|---|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | 0 ps | +40.9 ps | +34.7 ps | sign-off |
| hold slack, every mode, SS, TT and FF | 0 ps | +12.7 ps | +10.7 ps | sign-off |
| static IR drop | 0.5% partition, 1.9% top | 0.353% (2.22 mV) | 1.12% (7.04 mV) | sign-off (estimate: typical-only SRAM power) |
| die area (outline) | 39,343 and 234,370 um2 | 39,342.8 um2 | 234,369.4 um2 | sign-off goal |
| DRC | no class beyond a stock block's | pass | pass | sign-off |
| mutants caught | 26 of 30 | 27 of 30 | 26 of 30 | sign-off |
| flat timing across the hierarchy, SS setup and FF hold | 0 ps | +27.4 ps, +12.9 ps (every mode) | +13.5 ps, +12.1 ps (every mode) | own check (`make checks`) |
| clock insertion delay | 645 ps (765 ps divided) | 231.6 ps | 547.9 ps clk, 659.1 ps axi_clk | own check |
| skew within a partition and across | 60 ps and 120 ps | 27.0 ps | 38.3 ps across | own check |
| SLVT share of cells | 25% | 0.6% | 0.1% | own check |
| hold buffers and delay cells | under 7% of cell area | 1.48% | 5.12% | own check |
| partition utilization (cells and SRAMs over the core) | 62% (+-2) | 62.9% | | own check |
| plain channel width | 12 um | | 11.99 um | own check |
| scan chains, each within 2% of its group's mean | 16 a partition, 8 at the top | 16, 0.08% | 8, 0.14% | own check |
| scan hop, flop to flop | 25 um | 17.5 um (none over) | 22.9 um (none over) | own check |
| scan shift through every chain, final netlists | 0 mismatches | 0 in 16 chains | 0 in 72 chains | own check |
| no unknown control output after reset, final netlists | 0 | 0 | 0 | own check |
| frame period on the line | 511 cycles | | 511 | bench, workload |
| last client beat to last line beat | 2,300 cycles | | 1,796 (workload), 2,266 worst | bench, workload |
| memory BIST on 36 SRAMs | 20,000 cycles | | 3,981 (RTL and final netlists) | bench and own check |
| power at SS, workload | | 110.3 mW | 496.9 mW | sign-off |
| cells | | 73,981 | 16,964 own, 272,524 in all | sign-off |

Open items:

- Mutant survivors remain at both levels (3 of 30 in the partition and 4 of 30 at the top, within the limit,
  and 5 and 4 in the control draws); none has a new test or a proof that the ports can't see it. The record of
  R22 lists them.
- Sign-off's DRC judged its default draw of windows (82 of 408 in the partition, 480 of 2400 at the top).
- The top bench still repeats the address-phase loop of its AXI write and read tasks (the duplicates
  listing), which was not factored out.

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
run shared them, and exited 0 (23.5 minutes unloaded for commit 593c030, 28 minutes for commit a8c8ef0 beside a sign-off run, 24.2
minutes unloaded for commit 3dca791 and 29.8 minutes for commit e277cb3 beside a sign-off run).
`make signoff SIGNOFF_FLAGS=--record` took 131 minutes from a clean clone of commit a8c8ef0 (R20 in
`runs/`), and exited with 2 on the scan-hop check alone.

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
