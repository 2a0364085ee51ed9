# Zafran-HPCE

Zafran-HPCE is the half-product code encoder of one 400G port of a 1.6T short-reach optical DSP, in ASAP7 at
1.5625 GHz. Payload enters from the framer as a 256-bit valid/ready stream, and frames of 130,816 bits leave
to the transmit DSP as a 256-bit stream, one frame every 511 cycles. Each frame is a symmetric 512 x 512 array
whose rows are extended BCH(512,493) codewords. The top `hpce` holds the client FIFO, the distributor, the
output sequencer, the AXI4-Lite registers, a JTAG TAP and the memory BIST controller, and deals frames to four
copies of the hardened partition `hpce_partition`, which encode them in two folded triangles of SRAM each.

![Top level of release 2.2 after routing, with the placement density](doc/images/hpce.png)

`doc/images` also holds the supply grid and clock nets of the top (`hpce_grid.png`, `hpce_clock.png`) and the
partition's three pictures (`hpce_partition*.png`), all of release 2.2. The partition keeps the layout of
releases 2.0 and 2.1. The pictures are made by `make final-hpce final-hpce_partition`.

## Status

Release 2.2 is signed off. It mends a defect of release 2.1 at the TAP: after a BIST request, a capture
read busy, done and pass 0 from then on once `tck` had been stopped across the whole run, while STATUS read done
and pass. The TAP now hides the last outcome only until it sees the request taken by the core. The partition
is unchanged and its final DEF equals release 2.0's; the top was laid out again, with the test input of the
AXI clock mux on the clock root. Run R27 (`runs/r27_release2_2.rst`) is `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 980a3e5: it gives SIGNOFF PASS at both levels in whole recorded runs, every
own check, the equivalence checks and the mutant evidence pass on their layouts, and it writes the hand-off
and exits 0. The partition's final DEF is 8168e71349e80d3b and the top's 292d29799cbd829a (sha256 prefixes); later commits
change documents and records alone. The sign-off figures are recorded in `runs/signoff.csv`, and the sign-off
output in `runs/signoff_hpce_partition.txt` and `runs/signoff_hpce.txt`. The clean checkout lay outside the
project's folder, where sign-off has no locked limits to compare; `signoff lock` in the project reports the
locked files unchanged (LOCK PASS). The IDCODE version stays 3, so a test program cannot tell release 2.2
from releases 2.0 and 2.1 over JTAG.

| release | commit | rebuilt by | holds | sign-off runs |
|---|---|---|---|---|
| 1.0 | 98e5c18 | `make signoff` | first signed-off build (layouts of commit a8c8ef0); scan hops over 25 um at both levels | R19, R20 |
| 1.1 | b49e99c | `make signoff` | scan order along the spanning tree, rebuilt `scan_en` tree, 10 ps routed setup margin | R22 |
| 1.2 | 6890858 | `make signoff` (release 1.1's levels and the ECO on its top) | ECO 1 on the 1.1 top: FIFO_PEAK and IDCODE version 2; DRC on five draws a level | R24 |
| 2.0 | bc57835 | `make signoff` | ECO 1 in the RTL, IDCODE version 3 from revision cells, spare-cell islands at both levels, reproducible GDS | R25 |
| 2.1 | 439997f | `make signoff` (layouts of commit ab0c361), then `make handoff` | `line_data` at 0 without `line_valid` after a reset of any length; BIST status at the TAP read through synchronized pass and fail flags and a held copy of the fail bits; top's setup repaired to 30 ps | R26 |
| 2.2 | 980a3e5 | `make signoff` | BIST status at the TAP independent of `tck` edges inside a run (taken request synchronized into `tck`); the AXI clock mux's test input on the clock root | R27 |

| target | limit | partition | top | measured by |
|---|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | 0 ps | +38.6 ps | +30.0 ps | sign-off |
| hold slack, every mode, SS, TT and FF | 0 ps | +13.4 ps | +12.5 ps | sign-off |
| static IR drop | 0.5% partition, 1.9% top | 0.285% (1.79 mV) | 1.12% (7.07 mV) | sign-off (estimate: typical-only SRAM power) |
| die area (outline) | 39,343 and 234,370 um2 | 39,342.8 um2 | 234,369.4 um2 | sign-off goal |
| DRC | no class beyond a stock block's | pass (82 of 408 windows, default draw) | pass (480 of 2,400 windows, default draw) | sign-off |
| mutants caught | 26 of 30 | 27 of 30 | 26 of 30 | sign-off |
| equivalence of the final netlist with its RTL | proved | proved | proved | sign-off and `make equiv` |
| flat timing across the hierarchy, SS setup and FF hold | 0 ps | +30.8 ps, +13.6 ps (every mode) | +16.7 ps, +12.6 ps (every mode) | own check (`make checks`) |
| clock insertion delay | 645 ps (765 ps divided) | 234.7 ps | 552.8 ps clk, 689.4 ps axi_clk | own check |
| skew within a partition and across | 60 ps and 120 ps | 27.7 ps | 27.8 ps within, 39.0 ps across | own check |
| skew among the top's own clk registers on the tree | 60 ps | | 20.6 ps SS, 21.4 ps FF | own check |
| SLVT share of cells | 25% | 0.8% | 0.1% | own check |
| hold buffers and delay cells | under 7% of cell area | 1.48% | 4.59% | own check |
| partition utilization (cells, spares included, and SRAMs over the core) | 62% (+-2) | 63.3% | | own check |
| plain channel width | 12 um | | 11.99 um | own check |
| scan chains, each within 2% of its group's mean | 16 a partition, 8 at the top | 16, 0.08% | 8, 0.00% | own check |
| scan hop, flop to flop | 25 um | 15.4 um (none over) | 23.7 um (none over) | own check |
| scan shift through every chain, final netlists | 0 mismatches | 0 in 16 chains | 0 in 72 chains; capture 0 | own check |
| no unknown control output after reset, final netlists | 0 | 0 | 0 | own check |
| spare cells: islands, cells, share of the level's cells | about 1% | 16 islands, 736, 0.97% | 34 islands, 354, 2.05% | own check (`make check-spares-LEVEL`) |
| row point to the nearest island, and to the nearest spare flop | 40 um | 35.5 um, 36.1 um | 37.0 um, 204.0 um | own check |
| IDCODE over JTAG, RTL and final netlists | 0x34850001 (version 3) | | 0x34850001 | bench, `make check-jtag-netlist-hpce` |
| same GDS from the same DEF | equal checksums | b49770f7596b831b | 791b516b774f5563 | two builds (R27) |
| frame period on the line | 511 cycles | | 511 | bench, workload |
| last client beat to last line beat | 2,300 cycles | | 1,796 (workload), 2,266 worst | bench, workload |
| memory BIST on 36 SRAMs | 20,000 cycles | | 3,981 (RTL and final netlists) | bench and own check |
| power at SS, workload | | 110.8 mW | 498.7 mW | sign-off |
| cells | | 75,601 | 17,237 own, beside four partitions of 75,601 | sign-off |

The figures come from R27's clean `make signoff` run of commit 980a3e5.

Open items:

- At the top the 40 um reach sets the number of islands (34, one cell of each kind), so its spare cells are
  about 2% of its cells against the aim of about 1%; the partition's are 1.0%.
- Spare flops stand only where at least 8 working flops lie within 20 um, so 20 of the top's 34 islands have
  none, and a top row point can be 204.0 um from the nearest spare flop (within 40 um in the partition).
- Sign-off's equivalence check could not decide the next state of a spare flop tied low on the AXI clock, so
  spare flops are tied high, which it proves.
- Top mutants 3 and 12 still survive sign-off's mutant check: the client FIFO never holds more than one word
  in a top-level run. The client FIFO bench (`make check-fifo`, in CI) fills it and catches mutant 3 at the
  unit level; mutant 12 lies in the distributor, outside that bench. The survivors' proofs, probe bench and
  co-simulation run in `make signoff`, and CI runs the short proofs only. Partition mutants 91 and 99 need a
  failing SRAM, and the lanes' half of top mutant 108 is not proved.
- The bench's SRAM model has no faults, so no run reads a failed BIST outcome through the TAP, and the fail
  flag and the held copy of the fail bits are never simulated with a fail bit set.
- The IDCODE version of releases 2.1 and 2.2 is that of release 2.0 (3).
- The top's DRC rests on sign-off's default draw of windows (480 of 2,400).
- The top's setup is repaired to a 30 ps margin, and one endpoint stays below it: `u_client_if.ready_q` from
  `client_valid` at +16.4 ps in the flow, whose register sits on a leaf 45 ps before the mean clock arrival.
  Flat timing gives +16.7 ps in the capture, memory test and JTAG modes, against +30.9 ps in release 2.1. A
  trial layout with a higher price of area in every repair reached +31.1 ps with the old test clock input; it
  was not combined with the new one nor checked further (R27).
- No bench run drives a failing die with `tck` stopped across the run: the fail path of the TAP's view is
  argued in the specification (section Clocks, resets and modes), not simulated.
- The duplicates listing shows one new small repeat: the bench's first passing run polled through the TAP,
  written out in both BIST status steps.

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
| `make eco ECO_CHANGE=NAME` | an engineering change on the released top, from the patches in `eco/NAME` (none in release 2.2, which was laid out again) |
| `make handoff` | the hand-off views (`doc/handoff.rst`) |

`make ci` took 36.3 minutes from a clean clone of commit 980a3e5 on this machine's 15 cores, with an empty
HOME, beside R27's sign-off runs, and exited 0, and 27.6 minutes for 6425986 (documents and records after it)
with nothing beside it (earlier commits: 30.3 minutes for d973436 with nothing beside it, 29.9 minutes for
ab0c361 and 29.0 minutes for bc57835 beside a sign-off run). `make signoff` from a clean
checkout of commit 980a3e5 (R27) ran for 182 minutes (largest process 22 GB), with SIGNOFF PASS at both levels, every own check
passing, the mutant survivors' evidence passing and the hand-off written, and exited 0. Release
2.1's run (R26) took 172 minutes and release 2.0's (R25) 161 minutes. CI runs the flow to the final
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
