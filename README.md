# Zafran-HPCE

Zafran-HPCE is the half-product code encoder of one 400G port of a 1.6T short-reach optical DSP, in ASAP7 at
1.5625 GHz. Payload enters from the framer as a 256-bit valid/ready stream, and frames of 130,816 bits leave
to the transmit DSP as a 256-bit stream, one frame every 511 cycles. Each frame is a symmetric 512 x 512 array
whose rows are extended BCH(512,493) codewords. The top `hpce` holds the client FIFO, the distributor, the
output sequencer, the AXI4-Lite registers, a JTAG TAP and the memory BIST controller, and deals frames to four
copies of the hardened partition `hpce_partition`, which encode them in two folded triangles of SRAM each.

![Top level after routing](doc/images/hpce.png)

The partition's routed layout is in `doc/images/hpce_partition.png`.

## Status

The design is not signed off. The partition gave SIGNOFF PASS on an earlier build of these sources (run
R13, recorded in `runs/signoff.csv`). The top reached GDS and a complete sign-off run in every mode and corner
on that build (R14), with the misses below, which stand in `signoff/pending` with their figures. Both levels
were then built again from this history's sources, and sign-off's slack check alone, run on the rebuilt top
(R15), passes in every mode and corner, shift included. No whole sign-off of either level has been run on
the rebuilt layouts. The RTL is frozen (see the specification, section Size and outline, for the outline that
it gives). Each figure below names its run (`runs/` has their records).

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | 0 ps | +34.2 ps | +14.6 ps (func); +283.9 ps (shift, scan_out) | sign-off, R13 and R15 |
| hold slack, every mode, SS and FF | 0 ps | +6.9 ps | +12.1 ps (func and shift, FF) | sign-off, R13 and R15 |
| flat timing across the hierarchy | 0 ps | | func setup -18.7 ps, FF hold -0.2 ps | own check, `make checks`, on the R14 layout |
| clock insertion delay | 645 ps (765 ps divided) | 279.5 ps | 647.6 ps clk, 674.1 ps axi_clk | own check, R13 and R14 layouts |
| skew within a partition and across | 60 ps and 120 ps | 29.8 ps | 40.9 ps across | own check, R13 and R14 layouts |
| SLVT share of cells | 25% | 0% | 0% | own check, R13 and R14 layouts |
| hold buffers | under 7% of cell area | 1.06% | 3.26% | own check, R13 and R14 layouts (cells named by hold repair; 390 and 887 further delay cells of other repairs are not counted) |
| partition utilization | 62% | 62.8% | | sign-off, R13 |
| plain channel width | 12 um | | 11.99 um | own check, R13 and R14 layouts |
| static IR drop | 0.5% partition, 1.9% top | 0.36% | 5.25% (VSS), 4.68% (VDD) | sign-off, R13 and R14 |
| scan chains | 16 a partition, 8 at the top, within 2% | 16, 0.08% | 8, 0.14% | own check, R13 and R14 layouts |
| scan hop, flop to flop | 25 um | 47.8 um (13 hops over) | 392.5 um (15 hops over) | own check, R13 and R14 layouts |
| frame period on the line | 511 cycles | | 511 | bench, workload |
| last client beat to last line beat | 2,300 cycles | | 2,138 worst | bench, all runs |
| memory BIST on 36 SRAMs | 20,000 cycles | | 3,981 | bench, bist_traffic |
| cells | | 65,578 | 10,378 own, 272,689 in all | sign-off, R13 and R14 |

Open items, each in `signoff/pending` with its cause:

- The top's static IR drop is 4.7% and 5.3% against its 1.9% share, fed from the M9 bumps at a 50 um pitch
  (R14; not measured again on the rebuilt layout, since the check reads the partition's whole sign-off report).
- Flat timing of the top with the four partitions misses setup by 18.7 ps and fast-corner hold by 0.2 ps,
  and the latest clk register is at 647.6 ps against the 645 ps insertion limit.
- Scan hops exceed 25 um: 13 in each partition and 15 at the top, where the top's registers are spread thinly
  over the strips and the spine.
- The bench catches 25 of the top's 30 drawn mutants against the 26 needed. The five survivors change no
  output under any legal input (the verification document, section Mutants, gives the reason for each).
- The top's figures are not yet in `runs/signoff.csv`, because its recording run comes after the open items
  above.

## Building

The design is built and checked by make from this checkout and the installed tools.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants) at both levels, the flow at full size at every level, early sign-off on each placed level, and the floorplan check |
| `make place` | synthesis, floorplan and placement of both levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make checks` | the project's own checks (reset, scan shift, chains, layout figures, flat timing) on a chosen stage |

`make ci` took 23.5 minutes from a clean clone of commit 593c030 on this machine's 15 cores, and exited 0.

Build results go to `build/`, which can be a link to a cache folder. A stage runs again only when the content of
its inputs changes.

The sign-off command `signoff` is a tool that the project needs: it is the project's sign-off, configured in
`signoff/`. The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose
README gives their versions and which tool runs each step.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the specification: frame format, code, fold, data flow, budgets, clocks, modes, floorplan and test |
| `doc/interface.rst` | ports, registers, TAP, BIST sequence, resets and contention |
| `doc/design_review.rst` | the review of the plan and the tests that cover its findings |
| `doc/verification.rst` | the testbench and its runs |
| `runs/` | the table of runs and a record of each run that decided something |
