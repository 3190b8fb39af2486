# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um. Two grades are built from the same RTL on the same die, macro places,
pins, power grid and M8 feed points, so that a top can take either one: **1.06 GHz** (943 ps,
`make`) and **1.20 GHz** (833 ps, `make GRADE=1g20`). The compact derivative, release 4.0,
lays out the same netlists on a die of 317.52 x 90.72 um for a slot of at most 90% of that area
(`make OUTLINE=compact`, either grade; the specification, section Compact derivative).

| 1.06 GHz grade, release 3.0 (run r41) | 1.20 GHz grade, release 3.0 (run r42) |
|---|---|
| <img src="runs/layout.png" width="420" alt="Routed layout of the 1.06 GHz grade, release 3.0"> | <img src="runs/layout_1g20.png" width="420" alt="Routed layout of the 1.20 GHz grade, release 3.0"> |
| **1.06 GHz grade, release 4.0 compact (run r50)** | **1.20 GHz grade, release 4.0 compact (run r51)** |
| <img src="runs/layout_compact.png" width="392" alt="Routed layout of the 1.06 GHz grade, compact derivative"> | <img src="runs/layout_1g20_compact.png" width="392" alt="Routed layout of the 1.20 GHz grade, compact derivative"> |

## Targets and results

Release 3.0 is base-layer revision 3 of both grades: release 2.1's function, `ERROR` bit 7
included, in the RTL, `ID` `32'h4D41_0300`, and clock gates on the ten RAMs' clock pins and on the
interpolators' two stages, laid out anew on release 2.0's die, macro places, pins, power grid and
feed points. The RAMs' Liberty views charge each clock pin on every edge, so the gates, which run a
RAM's clock only in the cycles that access it, cut the block's power on the workload by 22% and
23% (doc/power.rst gives where the power goes and the plan; doc/integration.rst, section
Base-layer revision 3, the split by part). Figures are sign-off's unless the row names a project
check; r41 and r42 are the recorded sign-off runs, r43 and r44 the clean checkout, r37 and r38
sign-off's power check on release 2.1's layouts, and r45 releases 2.0 and 2.1 rebuilt from release
2.1's commit (runs/r37_r45_release_3_0.rst).

| Target (specification) | 1.06 GHz, 3.0 | 1.20 GHz, 3.0 |
|---|---|---|
| verdict of `make signoff` | SIGNOFF PASS, 30 passed (r43) | SIGNOFF PASS, 30 passed (r44) |
| verdict of `make release` | SIGNOFF PASS, 30 passed (r43) | SIGNOFF PASS, 30 passed (r44) |
| power at TT on the workload, goal 85% of 2.1's (estimate) | 61.1 mW, goal 66.4; 2.1: 78.1 mW (r41; r37) | 66.0 mW, goal 73.0; 2.1: 86.0 mW (r42; r38) |
| setup slack >= 0 at SS, `clk` 943 / 833 ps | +40.7 ps (r41) | +16.8 ps (r42) |
| hold slack >= 6 ps at FF inside the block | +15.0 ps (r41) | +12.8 ps (r42) |
| every pipeline stage positive (check-timing) | least S6 +40.7 ps (r41) | least S4 +16.8 ps (r42) |
| RAM clock gates: enable slack, RAM input setup / hold (make gate-timing) | +191.6; +169.9 / +25.2 ps (r41) | +135.4; +123.3 / +15.8 ps (r42) |
| latency <= 20 cycles, a block every 256 | 17 cycles, 256 (r41) | 17 cycles, 256 (r42) |
| SLVT <= 35% of placed cells | 0% (r41) | 5.0% (r42) |
| IR drop <= 3% per rail, block share <= 2% | VDD 0.75%, VSS 0.65% (r41) | VDD 0.87%, VSS 0.86% (r42) |
| full scan, every new flop and gate (make check-scan) | 7,227 scan flops, 24 chains, chain 0 124 (r41) | 7,227 scan flops, 24 chains, chain 0 124 (r42) |
| spare plan, ring group whole | 29 groups, 412 cells, reach 22.8 um (r41) | 29 groups, 412 cells, reach 23.5 um (r42) |
| lane-group copies from the layout's own placed timing | 10 (runs/clone_report.txt, r41) | 10 (runs/clone_report_1g20.txt, r42) |
| abstract against release 2.1's | equal (r41) | equal (r42) |
| DRC on drawn windows, LVS, routing | 0 judged markers in 5 draws, 161 of 350 windows; pass (r41) | 0 judged markers in 4 draws, 144 windows; pass (r42) |
| coverage, mutants | 100% / 100%; 29 of 30, 20 of 20 (r41) | the same (r42) |
| hand-off models against the routed block | within 2.2 ps (r41) | within 3.0 ps (r42) |
| release 2.1 and 2.0 rebuilt from 706e3b8 | digests equal (r45) | digests equal (r45) |

### Release 4.0, the compact derivative

Release 3.0's RTL and netlists, unchanged, on a 3.5:1 die of 28,805.4 um2 (87.1% of release
3.0's), with release 3.0's macros at their x places, the width taken from the strip east of list
1, and the pins in release 3.0's order on the same edges (doc/spec.rst, section Compact
derivative; the review's findings R4-01 to R4-07 in doc/design_review.rst; doc/integration.rst,
section Compact derivative). The spare plan places 37 groups within 22.5 um of every register,
and the 1.20 GHz grade's routed layout ends with a scripted change of 130 hold buffers to the
LVT cell of the same size. r50 and r51 are the recorded sign-off runs at commit 80562c1's build
files; r52 and r53 are a fresh clone of 8c5af90 with an empty build folder, whose GDS equal
r50's and r51's (runs/r50_r53_release_4_0.rst; the first layouts, r46 to r49, in
runs/r46_r49_compact.rst). Release 3.0's figures are in parentheses.

| Target | 1.06 GHz, compact | 1.20 GHz, compact |
|---|---|---|
| verdict of `make signoff` in the clean checkout | SIGNOFF PASS, 30 passed (r52) | SIGNOFF PASS, 30 passed (r53) |
| verdict of `make release` in the clean checkout | SIGNOFF PASS, 30 passed, release bars (r52) | SIGNOFF PASS, 30 passed, release bars (r53) |
| die area <= 29,760 um2 at 3.5:1 | 28,805.4 um2, 317.52 x 90.72 um (r52) | the same (r53) |
| power at TT on the workload, goal 66.4 / 73.0 mW (3.0) | 61.30 mW (61.11) (r50) | 67.27 mW (66.02) (r51) |
| setup slack >= 0 at SS (3.0) | +16.7 ps (+40.7), template inputs (r50) | +14.5 ps (+16.8), template inputs (r51) |
| hold slack >= 6 ps at FF (3.0) | +12.3 ps (+15.0) (r50) | +13.6 ps (+12.8) (r51) |
| every pipeline stage positive (3.0) | least S4 +40.9 ps (S6 +40.7) (r50) | least S6 +31.6 ps (S4 +16.8) (r51) |
| RAM clock gates: enable slack, RAM input setup / hold (3.0) | +172.9; +129.4 / +18.4 ps (+191.6; +169.9 / +25.2) (r50) | +111.8; +89.0 / +20.9 ps (+135.4; +123.3 / +15.8) (r51) |
| latency <= 20 cycles, a block every 256 | 17 cycles, 256 (r52) | 17 cycles, 256 (r53) |
| SLVT <= 35% (3.0) | 0% (0%) (r50) | 4.8% (5.0%) (r51) |
| IR drop <= 3% per rail, block share 2% (3.0) | VDD 0.89%, VSS 0.94% (0.75, 0.65%) (r50) | VDD 1.10%, VSS 1.10% (0.87, 0.86%) (r51) |
| full scan (3.0) | 7,229 flops, 24 chains, chain 0 124, longest 310 (7,227) (r50) | 7,224 flops, 24 chains, chain 0 124, longest 310 (7,227) (r51) |
| lane-group copies from this layout's placed timing (3.0) | 12 (10) (runs/clone_report_compact.txt, r50) | 7 (10) (runs/clone_report_1g20_compact.txt, r51) |
| spare plan, ring group whole, reach no worse than 3.0's | 37 groups, 524 cells, 19.4 um (22.8) (r50) | 37 groups, 524 cells, 20.6 um (23.5) (r51) |
| starting utilization, the specification's 52% | 60.1%: the slot cannot hold 52% (31,284.9 um2 of core against 27,060.5) | 60.3% |
| DRC on drawn windows, LVS, routing | 0 judged markers in 10 draws, 198 of 320 windows; LVS and routing pass (r50, seeds 2 to 10) | 0 judged markers in 10 draws, 198 of 320 windows; LVS and routing pass (r51, seeds 2 to 10) |
| coverage, mutants | 100%; 29 of 30 (r50) | 100%; 29 of 30 (r51) |
| hand-off models against the routed block | within 1.2 ps (r50) | within 5.0 ps, the check's limit (r51) |
| project's gate-level runs on the routed netlist | held, registers, workload pass (`ee277ea9`) | held, registers, workload pass (`2b05a157`) |
| LEF against release 3.0's | size and pin places differ, nothing else (r50) | the same (r51) |
| release 3.0 rebuilt from 8c5af90 in the clean checkout | GDS 089a306a..., equal to the release list | GDS aa1c4f50..., equal to the release list |

## Releases

| Release | Commit | Runs | Verdict | Contains |
|---|---|---|---|---|
| 1.0 | 81aca01 | r07, r08 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row) | the 1.06 GHz grade, 56 copies |
| 1.1 | b8d2362 (build and sign-off files) | r10, r11, r12, r15 | 1.06 GHz: as 1.0; 1.20 GHz: SIGNOFF PASS | 1.0's layout and the 1.20 GHz grade |
| 1.2 | 285878a (build and sign-off files; later commits change documents, records and the DRC window count) | r17, r18, r19, r20 | 1.06 GHz: SIGNOFF PASS; 1.20 GHz: SIGNOFF OPEN, `rtl` open (tool row) | both grades with spare cells, the 1.06 GHz grade cloned by placed timing, models with each gate input timed alone |
| 1.3 | d4a6e21 (build and sign-off files; later commits change documents and records) | r21, r22, r23, r24, r25 | 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone | metal revision 1 of both grades: HELD and `ID` 4D41_0101 from spare cells, four masks |
| 2.0 | 9782104 (build and sign-off files; later commits change documents, records and a report script) | r26, r27, r28, r29, r30 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone; 1.20 GHz: SIGNOFF PASS, release bars PASS | base-layer revision 2 of both grades: HELD and the core reset report in the RTL, `ID` 4D41_0200, new registers on scan, 29 spare groups, release 1.2's pins |
| 2.1 | 706e3b8 (build and sign-off files; later commits change documents, records and a project check) | r31, r32, r33, r34, r35, r36 | 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone | metal revision 1 of base 2 in both grades: `ERROR` bit 7, a sticky core-reset flag, and `ID` 4D41_0201 from 12 spare cells, the flag's flop on chain 0, four masks |
| 3.0 | 33389c6 (build and sign-off files; later commits change documents and records) | r37 to r45 | 1.06 GHz: SIGNOFF PASS, release bars PASS; 1.20 GHz: SIGNOFF PASS, release bars PASS | base-layer revision 3 of both grades: clock gates on the RAM clock pins and the interpolators' stages, 61.1 and 66.0 mW on the workload against 2.1's 78.1 and 86.0, `ERROR` bit 7 in the RTL, `ID` 4D41_0300 |
| 4.0 | 8c5af90 (build and sign-off files; later commits change documents, records, CI and the DRC window count) | r46 to r53 | 1.06 GHz compact: SIGNOFF PASS, release bars PASS; 1.20 GHz compact: SIGNOFF PASS, release bars PASS | the compact derivative: release 3.0's RTL and netlists on a die of 317.52 x 90.72 um (28,805.4 um2, 87.1% of 3.0's), release 3.0's pins in the same order on the same edges at new places, 37 spare groups, the 1.20 GHz grade with 130 hold buffers changed to LVT on its routed database |

GDS digests (sha256 of the routed GDS, which carries no time stamps from 1.1 on):

| Release | Grade | sha256 |
|---|---|---|
| 1.0, 1.1 | 1.06 GHz | c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1 (content digest for 1.0, rebuilt in r15) |
| 1.1 | 1.20 GHz | 0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100 (rebuilt in r15) |
| 1.2 | 1.06 GHz | 29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee |
| 1.2 | 1.20 GHz | cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0 |
| 1.3 | 1.06 GHz, revision 1 | 7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4 (rebuilt in r26) |
| 1.3 | 1.20 GHz, revision 1 | b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4 (rebuilt in r26) |
| 2.0 | 1.06 GHz | 5b66e526c3afb069343823a350100c57e49bd6ce421920f68abf07d50a3f5c61 (rebuilt in r31, r35 and r45) |
| 2.0 | 1.20 GHz | dc76926736886100d9916af1b32a75f39699fb62df80da8b40c88f7620c81a09 (rebuilt in r32, r36 and r45) |
| 2.1 | 1.06 GHz, revision 1 of base 2 | e8ef07365c78893cb505eb918f1d4c11e0a69b91e3b13410fa938fb5c374789c (rebuilt in r45) |
| 2.1 | 1.20 GHz, revision 1 of base 2 | df965d3d9af31eef8a26a9e5112979b06cc2c4a921c2d2382160c80358bc276a (rebuilt in r45) |
| 3.0 | 1.06 GHz | 089a306a0348fe0a7ae76ca52f1852f138a07dea7d68de6f37926a9415ffd063 (rebuilt from 8c5af90 in the clean checkout of r52) |
| 3.0 | 1.20 GHz | aa1c4f5065b0e3b1684a4c04dd7a77c50131b8b18d6f4d70a8352507efb54406 (rebuilt from 8c5af90 in the clean checkout of r52) |
| 4.0 | 1.06 GHz, compact | 89fee95aa6a46402b78562b57b4f38158009e7843e36cc0df0ab437b221d6059 (r50, r52) |
| 4.0 | 1.20 GHz, compact | cf6ac3feb368d1be4a47f460bf017b712a3b76a95e05f418ac2c39c4bc7cfe1f (r51, r53) |

The head builds releases 3.0 (`make`) and 4.0 (`make OUTLINE=compact`), each also with `GRADE=1g20`. Earlier releases rebuild from their release commits, in a checkout
of their own with an empty build folder: releases 2.0 and 2.1 from 706e3b8 (`make pnr-gds` for
2.0 and `make eco` for 2.1, each also with `GRADE=1g20`; run r45), release 1.3 from d4a6e21 and
release 1.2 from 285878a.

## Closed and open

Closed in release 3.0: the block's power on the workload fell from 78.1 to 61.1 mW at 943 ps and
from 86.0 to 66.0 mW at 833 ps, below the goals of 85% of release 2.1's, with the same function,
pins and slot. Both grades pass every sign-off check, their `rtl` items included, so no 'tool:'
row stands for release 3.0; the interpolators' first filters now load only on a valid group, after
the cloned `lane_phase` registers, which fits the change, though the check's random runs cannot be
repeated to show it (the 'tool:' rows of releases 2.0 and 2.1 stay with their commits). The bench checks every RAM clock gate in every run
(`make check-offset`, with its bad inputs in `make check-cases`). The design review of the change
(doc/design_review.rst, R3-01 to R3-06) found one fault of the bench, two of the build, and three
smaller ones, all fixed. Release 2.1's and 2.0's layouts rebuild from release 2.1's commit with
their released digests (r45).

Closed in release 4.0: release 3.0's RTL and netlists are laid out in both grades on the
compact outline of 28,805.4 um2, within the slot's 29,760 um2, with release 3.0's pins in the same
order on the same edges, and both grades pass sign-off and the release bars in a clean checkout
(r52, r53), against every target of release 3.0 and the derivative's power goals. The spare
groups reach every register within 19.4 and 20.6 um, nearer than release 3.0's 22.8 and 23.5 um.
The 1.20 GHz grade keeps +14.5 ps of setup after the threshold change of 130 hold buffers on its
routed database (+6.6 ps at the router before it). Release 3.0's layouts rebuild from the head's
files with their released digests in the same clean checkout. The project's Verilator gate-level
runs failed on release 3.0's netlists because the kit's state-element models let a flop that
feeds a clock gate's enable update before the macro behind the gate sampled it; the check now
writes its own cell models with nonblocking state elements, and the held, registers and workload
runs pass on release 3.0's synthesized and routed netlists of both grades and on release 4.0's routed netlists
(tb/test_plan.rst, section Gate-level runs). CI runs its parts side by side: `bash .ci/run` on a
fresh clone of ab41390 with an empty HOME, with nothing else running on the machine, exited 0 in
688 s (11.5 minutes), against 3,016 s before and the aim of 20 minutes.

Open:
- DRC runs on drawn windows only, and on fewer than the ten draws a grade that were the target:
  5 draws on the 1.06 GHz grade reached 161 of the die's 350 windows and 4 draws, 144 windows on the
  1.20 GHz grade, all with no judged marker (runs/r37_r45_release_3_0.rst).
- Power and IR drop are estimates: the macros' views are typical only, and the specification's
  fixed figure of 27.0 mW for the ten RAMs is added whatever their clocks do.
- Sign-off's bench may not reach inside the design, so the RAM clock gate check runs only in
  `make check-offset` and the gate cases; sign-off's mutant run cannot see a RAM gate held open and
  reports it as its one survivor of all modules (29 of 30 in both grades), which the gate case
  `gate_enable_always.patch` catches (tb/test_plan.rst).
- The RAM clock pins miss their aim by up to 32 ps (1.06 GHz) and 35 ps (1.20 GHz) in the
  clock-tree stage's report, since the tree's levels near the RAMs are some 50 ps apart; sign-off
  and `make gate-timing` judge the result. In the 1.20 GHz grade the RAMs lead the registers by
  50 ps, not 80.
- Release 4.0 starts at 60.1% utilization, not the specification's 52%, which the slot cannot
  hold (31,284.9 um2 of core against 27,060.5). Its DRC also runs on drawn windows only:
  ten draws a grade reached 198 of the die's 320 windows, all with no judged marker
  (runs/r50_r53_release_4_0.rst).
- The compact 1.20 GHz grade's hand-off models read up to 5.0 ps from the routed block on
  `tpl_tag[7]`, at the model check's limit (r51).
- Four hand mutants of `ERROR` bit 7 that change it for a single ring cycle pass the whole-chip
  bench, whose ring port serves one read a cycle; the ring-level testbench's second ring catches
  them.
- The 1.20 GHz grade has the 1.06 GHz grade's pin places since release 2.0 (doc/integration.rst,
  section Base-layer revision 2).

## Building and checking

`make` rebuilds every result from the committed files; `GRADE=1g20` selects the 1.20 GHz grade
for every target (build/1g20/). A layout stage is redone when its inputs' content changes.

| Target | Result |
|---|---|
| `OUTLINE=compact` | the compact derivative's layout of the grade (build/compact/, build/1g20/compact/), judged by `signoff/maracas-compact.toml` or `maracas-1g20-compact.toml` |
| `make synth`, `make place`, `make final` | synthesis; floorplan to placement; the routed layout, GDS, picture and hand-off views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make signoff` | the whole sign-off run, then the project's checks on its results (`RUN=` names the run) |
| `make release` | the sign-off run with its release bars |
| `make bench-both` | the bench (build/bench: tb/ with eco/tb.patch, eco/ring_tb.patch and tb/base3.patch) on rtl/ in both simulators |
| `make check-offset` | every bench run with the checkers bound into the sequencer and into the macro models (the RAM clock gates) |
| `make check-ring` | the ring-level testbenches of the core reset report and of `ERROR` bit 7 |
| `make gate-timing`, `make power-report` | each RAM gate's insertion delay and enable and RAM input slack at SS and FF; the power by part, unit and macro of a sign-off run |
| `make check-cases` | the project's checks on their bad inputs, each case writing only its own files under build/checks/cases, so that `make -j N check-cases` runs N at a time |
| `make ci` | the test command: function checks (bench, mutants, coverage), the ring-level testbenches, both grades through placement with their checks, the compact outline's 1.06 GHz grade through placement with its checks, the checks' bad inputs; the parts run side by side on the machine's 15 cores, or on fewer with `CI_CORES=N`, and each leaves its log in build/ci |

CI runs `bash .ci/run`, which installs what it needs and calls `make ci`.

## Tools and documents

The project needs the machine's sign-off command, `signoff`, configured in signoff/. Synthesis,
placement and routing, four-state simulation and equivalence use the tools that
tools/README.rst lists. Verilator, OpenROAD, KLayout and Python 3 do the rest, and the ASAP7
platform files are used where they lie under `$FLOW_HOME/platforms/asap7`.

doc/spec.rst is the specification (function, timing, memories, clocks, floorplan, spares,
grades), doc/interface.rst the ports and ring registers, doc/power.rst where the power goes and
the plan of base-layer revision 3, doc/integration.rst the hand-off notes,
doc/design_review.rst the plan's review findings, tb/test_plan.rst the bench's coverage, and
runs/runs.rst the table of runs with a record of each.
