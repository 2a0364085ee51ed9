# Zafran-HPCE

Zafran-HPCE is the half-product code encoder of one 400G port of a 1.6T short-reach optical DSP, in ASAP7 at
1.5625 GHz. Payload enters from the framer as a 256-bit valid/ready stream, and frames of 130,816 bits leave
to the transmit DSP as a 256-bit stream, one frame every 511 cycles. Each frame is a symmetric 512 x 512 array
whose rows are extended BCH(512,493) codewords. The top `hpce` holds the client FIFO, the distributor, the
output sequencer, the AXI4-Lite registers, a JTAG TAP and the memory BIST controller, and deals frames to four
copies of the hardened partition `hpce_partition`, which encode them in two folded triangles of SRAM each.

![Top level of release 2.1 after routing, with the placement density](doc/images/hpce.png)

`doc/images` also holds the supply grid and clock nets of the top (`hpce_grid.png`, `hpce_clock.png`) and the
partition's three pictures (`hpce_partition*.png`), all of release 2.1. They are made by
`make final-hpce final-hpce_partition`.

## Status

Release 2.1 is signed off. It mends two defects of release 2.0 that showed at the ports: a short `rst_n`
pulse could leave a beat of the lost frame on `line_data` with `line_valid` 0 (or, in test mode, with
`line_valid` 1 for one cycle), and a TAP capture just after a second BIST request or just after `rst_n` could
read done without pass. The partition is unchanged and its final DEF equals release 2.0's; the top was laid
out again. Run R26 (`runs/r26_release2_1.rst`) is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
of commit ab0c361: it gives SIGNOFF PASS at both levels in whole recorded runs, and every own check, the
equivalence checks and the mutant evidence pass on their layouts. Its last step, the hand-off, stopped on the
TAP's new field names; with the register map's reader mended (commit 439997f), `make handoff` in the same
checkout wrote the hand-off and exited 0. The partition's final DEF is 8168e71349e80d3b and the top's d3ee1dab246b4cb1
(sha256 prefixes); later commits change documents and the hand-off's register map reader alone. The sign-off figures are recorded in
`runs/signoff.csv`, and the sign-off output in `runs/signoff_hpce_partition.txt` and `runs/signoff_hpce.txt`.
The clean checkout lay outside the project's folder, where sign-off has no locked limits to compare;
`signoff lock` in the project reports the locked files unchanged (LOCK PASS). The IDCODE version stays 3, so
a test program cannot tell release 2.1 from release 2.0 over JTAG.

| release | commit | rebuilt by | holds | sign-off runs |
|---|---|---|---|---|
| 1.0 | 98e5c18 | `make signoff` | first signed-off build (layouts of commit a8c8ef0); scan hops over 25 um at both levels | R19, R20 |
| 1.1 | b49e99c | `make signoff` | scan order along the spanning tree, rebuilt `scan_en` tree, 10 ps routed setup margin | R22 |
| 1.2 | 6890858 | `make signoff` (release 1.1's levels and the ECO on its top) | ECO 1 on the 1.1 top: FIFO_PEAK and IDCODE version 2; DRC on five draws a level | R24 |
| 2.0 | bc57835 | `make signoff` | ECO 1 in the RTL, IDCODE version 3 from revision cells, spare-cell islands at both levels, reproducible GDS | R25 |
| 2.1 | 439997f | `make signoff` (layouts of commit ab0c361), then `make handoff` | `line_data` at 0 without `line_valid` after a reset of any length; BIST status at the TAP read through synchronized pass and fail flags and a held copy of the fail bits; top's setup repaired to 30 ps | R26 |

| target | limit | partition | top | measured by |
|---|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | 0 ps | +38.6 ps | +39.1 ps | sign-off |
| hold slack, every mode, SS, TT and FF | 0 ps | +13.4 ps | +11.8 ps | sign-off |
| static IR drop | 0.5% partition, 1.9% top | 0.285% (1.79 mV) | 1.12% (7.07 mV) | sign-off (estimate: typical-only SRAM power) |
| die area (outline) | 39,343 and 234,370 um2 | 39,342.8 um2 | 234,369.4 um2 | sign-off goal |
| DRC | no class beyond a stock block's | pass (82 of 408 windows, default draw) | pass (480 of 2,400 windows, default draw) | sign-off |
| mutants caught | 26 of 30 | 27 of 30 | 26 of 30 | sign-off |
| equivalence of the final netlist with its RTL | proved | proved | proved | sign-off and `make equiv` |
| flat timing across the hierarchy, SS setup and FF hold | 0 ps | +30.8 ps, +13.6 ps (every mode) | +30.9 ps, +11.9 ps (every mode) | own check (`make checks`) |
| clock insertion delay | 645 ps (765 ps divided) | 234.7 ps | 575.6 ps clk, 657.7 ps axi_clk | own check |
| skew within a partition and across | 60 ps and 120 ps | 27.7 ps | 27.8 ps within, 42.5 ps across | own check |
| skew among the top's own clk registers on the tree | 60 ps | | 43.1 ps SS, 21.8 ps FF | own check |
| SLVT share of cells | 25% | 0.8% | 0.1% | own check |
| hold buffers and delay cells | under 7% of cell area | 1.48% | 5.02% | own check |
| partition utilization (cells, spares included, and SRAMs over the core) | 62% (+-2) | 63.3% | | own check |
| plain channel width | 12 um | | 11.99 um | own check |
| scan chains, each within 2% of its group's mean | 16 a partition, 8 at the top | 16, 0.08% | 8, 0.14% | own check |
| scan hop, flop to flop | 25 um | 15.4 um (none over) | 24.0 um (none over) | own check |
| scan shift through every chain, final netlists | 0 mismatches | 0 in 16 chains | 0 in 72 chains; capture 0 | own check |
| no unknown control output after reset, final netlists | 0 | 0 | 0 | own check |
| spare cells: islands, cells, share of the level's cells | about 1% | 16 islands, 736, 0.97% | 34 islands, 351, 2.04% | own check (`make check-spares-LEVEL`) |
| row point to the nearest island, and to the nearest spare flop | 40 um | 35.5 um, 36.1 um | 37.0 um, 216.8 um | own check |
| IDCODE over JTAG, RTL and final netlists | 0x34850001 (version 3) | | 0x34850001 | bench, `make check-jtag-netlist-hpce` |
| same GDS from the same DEF | equal checksums | b49770f7596b831b | 5edc71345185a9b1 | two builds (R26) |
| frame period on the line | 511 cycles | | 511 | bench, workload |
| last client beat to last line beat | 2,300 cycles | | 1,796 (workload), 2,266 worst | bench, workload |
| memory BIST on 36 SRAMs | 20,000 cycles | | 3,981 (RTL and final netlists) | bench and own check |
| power at SS, workload | | 110.8 mW | 499.1 mW | sign-off |
| cells | | 75,601 | 17,165 own, beside four partitions of 75,601 | sign-off |

The figures come from R26's clean `make signoff` run of commit ab0c361.

Open items:

- At the top the 40 um reach sets the number of islands (34, one cell of each kind), so its spare cells are
  about 2% of its cells against the aim of about 1%; the partition's are 1.0%.
- Spare flops stand only where at least 8 working flops lie within 20 um, so 23 of the top's 34 islands have
  none, and a top row point can be 216.8 um from the nearest spare flop (within 40 um in the partition).
- Sign-off's equivalence check could not decide the next state of a spare flop tied low on the AXI clock, so
  spare flops are tied high, which it proves.
- Top mutants 3 and 12 still survive sign-off's mutant check: the client FIFO never holds more than one word
  in a top-level run. The client FIFO bench (`make check-fifo`, in CI) fills it and catches mutant 3 at the
  unit level; mutant 12 lies in the distributor, outside that bench. The survivors' proofs, probe bench and
  co-simulation run in `make signoff`, and CI runs the short proofs only. Partition mutants 91 and 99 need a
  failing SRAM, and the lanes' half of top mutant 108 is not proved.
- The bench's SRAM model has no faults, so no run reads a failed BIST outcome through the TAP, and the fail
  flag and the held copy of the fail bits are never simulated with a fail bit set.
- The TAP takes the held fail bits only while it sees the fail flag. The copy changes at least 2,676 `clk`
  cycles (1.7 us) after that flag last fell, so a `tck` period above about 0.85 us could see a capture mix
  two runs' fail bits. The specified `tck` period is 20 ns.
- The IDCODE version of release 2.1 is that of release 2.0 (3).
- The top's DRC rests on sign-off's default draw of windows (480 of 2,400).

## Building

The design is built and checked by make from this checkout and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the flow at full size at every level, the equivalence of the final netlists, early sign-off on each placed level, the floorplan check, the client FIFO bench and the short mutant proofs |
| `make place` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of the partition and the top, the project's own checks on the final layouts, equivalence, the mutant survivors' evidence and the hand-off views (`SIGNOFF_FLAGS=--record` records the figures) |
| `make checks` | the project's own checks (reset, scan shift, chains, layout figures, flat timing, spare cells) on a chosen stage |
| `make check-fifo` | the client FIFO bench with FIFO_PEAK, filled past its space limit |
| `make check-mutant-evidence` | k-induction proofs, probe bench and co-simulation of the survivors of the sign-off runs' mutant checks |
| `make check-jtag-netlist-hpce` | IDCODE and the TAP's steps over JTAG on the final netlists |
| `make eco ECO_CHANGE=NAME` | an engineering change on the released top, from the patches in `eco/NAME` (none in release 2.1) |
| `make handoff` | the hand-off views (`doc/handoff.rst`) |

`make ci` took 29.9 minutes from a clean clone of commit ab0c361 on this machine's 15 cores, with an empty
HOME, beside R26's sign-off runs, and exited 0, and 30.3 minutes for d973436 with nothing beside it (earlier
commits: 29.0 minutes for bc57835 beside a sign-off run, 39.5 minutes for 1b2cdf5 beside a sign-off run, 23.5 minutes unloaded for 593c030). `make signoff` from a
clean checkout of commit ab0c361 (R26) ran for 172 minutes (largest process 20 GB), with SIGNOFF PASS at both
levels, every own check passing and the mutant survivors' evidence passing, and exited 2 at the hand-off,
which commit 439997f mended (`make handoff` then exited 0 in 47 s). Release 2.0's run of commit bc57835 (R25)
exited 0 in 161 minutes. CI runs the flow to the final
layouts and their equivalence (`make equiv`), but leaves out the sign-off runs of the final layouts, the own
checks on them (spare cells and the JTAG run on the final netlists among them), the mutant survivors' probe
bench, co-simulation and long proofs (it runs the short proofs, `make check-mutant-proofs-short`), and the
hand-off; `make signoff` runs them all.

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
