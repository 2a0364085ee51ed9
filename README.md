# Zafran-HPCE

Zafran-HPCE is the half-product code encoder of one 400G port of a 1.6T short-reach optical DSP, in ASAP7 at
1.5625 GHz. Payload enters from the framer as a 256-bit valid/ready stream, and frames of 130,816 bits leave
to the transmit DSP as a 256-bit stream, one frame every 511 cycles. Each frame is a symmetric 512 x 512 array
whose rows are extended BCH(512,493) codewords. The top `hpce` holds the client FIFO, the distributor, the
output sequencer, the AXI4-Lite registers, a JTAG TAP and the memory BIST controller, and deals frames to four
copies of the hardened partition `hpce_partition`, which encode them in two folded triangles of SRAM each.

![Top level of release 1.2 after routing, with the placement density](doc/images/hpce_eco.png)

`doc/images` also holds the supply grid and clock nets of release 1.2's top (`hpce_eco_grid.png`,
`hpce_eco_clock.png`), the released top's three pictures (`hpce*.png`) and the partition's. They are made by
`make eco` and `make final-hpce final-hpce_partition`.

## Status

Release 1.2 is signed off. It is the released top of release 1.1 with one ECO (FIFO_PEAK at 0x030 and IDCODE
version 2, `eco/fifo_peak`), made on the routed top by `make eco`, with the partition unchanged. Run R24
(`runs/r24_eco1.rst`) gives SIGNOFF PASS for the partition (28 checks) and for the ECO's top
(`signoff/hpce_eco.toml`, 31 checks, frozen against the released top among them), and every own check passes
on the ECO's layout. The figures below come from R24's layouts, built from the sources of
commit 62219ba and rebuilt unchanged by later commits: the partition's final DEF is 564f332c236db2a7, the
released top's f5d6eff122fb014b (both as in release 1.1) and the ECO top's 1b63130a878a8d56 (sha256
prefixes). The sign-off figures are recorded in `runs/signoff.csv`, and the sign-off
output in `runs/signoff_hpce_partition.txt`, `runs/signoff_hpce.txt` (release 1.1) and
`runs/signoff_hpce_eco.txt`.

| release | commit | holds | sign-off runs |
|---|---|---|---|
| 1.0 | 98e5c18 | first signed-off build (layouts of commit a8c8ef0); scan hops over 25 um at both levels | R19, R20 |
| 1.1 | b49e99c | scan order along the spanning tree, rebuilt `scan_en` tree, 10 ps routed setup margin | R22 |
| 1.2 | the commit that lands this table | ECO 1 on the 1.1 top: FIFO_PEAK and IDCODE version 2; DRC on five draws a level | R24 |

| target | limit | partition | top (ECO) | measured by |
|---|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | 0 ps | +40.9 ps | +34.4 ps | sign-off |
| hold slack, every mode, SS, TT and FF | 0 ps | +12.7 ps | +10.6 ps | sign-off |
| static IR drop | 0.5% partition, 1.9% top | 0.353% (2.22 mV) | 1.12% (7.04 mV) | sign-off (estimate: typical-only SRAM power) |
| die area (outline) | 39,343 and 234,370 um2 | 39,342.8 um2 | 234,369.4 um2 | sign-off goal |
| DRC | no class beyond a stock block's | pass, five draws (about 200 of 408 windows) | pass, five draws (about 1,300 of 2,400 windows) | sign-off |
| mutants caught | 26 of 30 | 27 of 30 | 27 of 30 | sign-off |
| ECO: released cells moved, and removed or resized | 0, and under 1% (169) | | 0, and 26 | sign-off goal |
| ECO: cells added, removed, resized and moved | | | 209 (1.23%) | sign-off figure |
| flat timing across the hierarchy, SS setup and FF hold | 0 ps | +27.4 ps, +12.9 ps (every mode) | +13.2 ps, +12.1 ps (every mode) | own check (`make checks`, `make eco-checks`) |
| clock insertion delay | 645 ps (765 ps divided) | 231.6 ps | 548.1 ps clk, 660.4 ps axi_clk | own check |
| skew within a partition and across | 60 ps and 120 ps | 27.0 ps | 38.2 ps across | own check |
| skew among the top's own clk registers on the tree | 60 ps | | 32.5 ps SS, 21.2 ps FF | own check |
| SLVT share of cells | 25% | 0.6% | 0.1% | own check |
| hold buffers and delay cells | under 7% of cell area | 1.48% | 5.08% | own check |
| partition utilization (cells and SRAMs over the core) | 62% (+-2) | 62.9% | | own check |
| plain channel width | 12 um | | 11.99 um | own check |
| scan chains, each within 2% of its group's mean | 16 a partition, 8 at the top | 16, 0.08% | 8, 0.96% | own check |
| scan hop, flop to flop | 25 um | 17.5 um (none over) | 22.9 um (none over) | own check |
| scan shift through every chain, final netlists | 0 mismatches | 0 in 16 chains | 0 in 72 chains | own check |
| no unknown control output after reset, final netlists | 0 | 0 | 0 | own check |
| equivalence of the final netlist with its RTL | proved | proved (R22) | proved against the patched RTL | `make equiv`, `make eco-equiv` |
| frame period on the line | 511 cycles | | 511 | bench, workload |
| last client beat to last line beat | 2,300 cycles | | 1,796 (workload), 2,266 worst | bench, workload |
| memory BIST on 36 SRAMs | 20,000 cycles | | 3,981 (RTL and final netlists) | bench and own check |
| power at SS, workload | | 110.3 mW | 496.9 mW | sign-off |
| cells | | 73,981 | 17,121 own, 272,737 in all | sign-off |

Open items:

- The ECO added 183 cells (95 of the new logic and 88 buffers on the 190 um from the FIFO's occupancy
  register to the AXI read-data register) and removed 26, 1.23% of the top's 16,964 own cells, over the aim
  of 1% if added cells count. No released cell moved or was resized, and the released cells that changed
  (26, 0.15%) are within it.
- FIFO_PEAK reads 1 in every bench run: traffic that keeps the pacing rule never leaves two words in the FIFO,
  so bits 9:1 of FIFO_PEAK and the FIFO's bank collision are not exercised. The ECO's bench misses a clear
  one cycle early in sign-off's simulator (verification, section Release 1.2 bench).
- Mutant survivors (3 of 30 in the partition and 4 of 30 in the released top's draw) are killed by no test:
  six are proved equivalent at the ports, two need a failing SRAM, and the rest rest on the block's pacing,
  asserted in every run by a probe bench (verification, section Mutants). The proofs, the probe bench and
  the co-simulation are run by hand, not by make or sign-off.
- The GDS writer stamps times into the GDS, so a GDS written again from the same DEF has another checksum,
  and a hand-off then needs a new sign-off run of that level.

## Building

The design is built and checked by make from this checkout and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the flow at full size at every level, early sign-off on each placed level, and the floorplan check |
| `make place` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from a clean checkout to GDS and the top's ECO, then the sign-off of the partition, the released top and the ECO, the project's own checks on the final and the ECO's layouts, and the hand-off views (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | the project's own checks (reset, scan shift, chains, layout figures, flat timing) on a chosen stage |
| `make eco` | the ECO of release 1.2 on the released top: patched sources, synthesis, the update of the routed database, GDS and pictures |
| `make eco-checks`, `make eco-equiv` | the own checks on the ECO's layout, and the equivalence of its netlist with the patched RTL |
| `make handoff` | the hand-off views of release 1.2 (`doc/handoff.rst`) |

`make ci` took 39.5 minutes from a clean clone of commit 1b2cdf5 on this machine's 15 cores, while a sign-off
run shared them, and exited 0 (23.5 minutes unloaded for commit 593c030, 28 minutes for commit a8c8ef0 beside a sign-off run, 24.2
minutes unloaded for commit 3dca791 and 29.8 minutes for commit e277cb3 beside a sign-off run, and 26.7 minutes for commit 030650a, beside a DRC run for its first half).
`make signoff` from a clean checkout of commit b49e99c (release 1.1) exited 0 in 124 minutes, with SIGNOFF PASS at
both levels, every record item within 2% of `runs/signoff.csv`, every own check passing and 26 hand-off files.
Release 1.2's `make signoff` adds the ECO and its sign-off and was not run as one command: R24 ran its parts one
by one: the release build from an empty build folder, `make eco`, the partition's and the ECO's sign-off runs
(the released top's is R22's, whose final DEF is the same), the own checks and the hand-off. CI leaves out the ECO: it builds and checks the released levels only.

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
