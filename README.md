# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um.

Two grades are built from the same RTL on the same die, macro places, pins, power grid and M8
feed points, so that a top can take either one: **1.06 GHz** (943 ps, `make`) and **1.20 GHz**
(833 ps, `make GRADE=1g20`), by default those of release 3.0. The compact derivative, release
4.0, lays out the same netlists on a die of 317.52 x 90.72 um for a slot of at most 90% of that
area (`make OUTLINE=compact`, either grade). The low-profile derivative, release 5.0
(`make OUTLINE=low`), holds each patch RAM bank in two 256x64 macros on a 5:1 outline and has no
recorded run yet.

![Routed layout of the 1.06 GHz grade, release 3.0](runs/layout_small.png)

The 1.06 GHz grade of release 3.0 as routed in run r41 (commit d593248).

## Targets and results

Figures are sign-off's unless the target names a project check, and come from the run that heads
their column unless the cell names another. r41 and r42 are release 3.0's recorded sign-off runs
(commit d593248), r43 and r44 its clean checkout (33389c6) and r37 and r38 release 2.1's power
(faa2a24). r50 and r51 are release 4.0's recorded runs (80562c1), r52 and r53 its clean checkout
(8c5af90).

| Target | 1.06 GHz, 3.0 (r41) | 1.20 GHz, 3.0 (r42) | 4.0 compact, 1.06 / 1.20 GHz (r50 / r51) |
|---|---|---|---|
| `make signoff` and `make release` | SIGNOFF PASS, 30 passed (r43) | the same (r44) | the same (r52 / r53) |
| power at TT on the workload, goal 85% of 2.1's | 61.1 mW, goal 66.4 (2.1 had 78.1 in r37) | 66.0 mW, goal 73.0 (2.1 had 86.0 in r38) | 61.30 / 67.27 mW |
| setup slack >= 0 at SS | +40.7 ps | +16.8 ps | +16.7 / +14.5 ps |
| hold slack >= 6 ps at FF | +15.0 ps | +12.8 ps | +12.3 / +13.6 ps |
| every pipeline stage positive (`make check-timing`) | least S6 +40.7 ps | least S4 +16.8 ps | least S4 +40.9 / S6 +31.6 ps |
| RAM clock gates, enable slack (`make gate-timing`) | +191.6 ps | +135.4 ps | +172.9 / +111.8 ps |
| latency <= 20 cycles, a block every 256 | 17 cycles, 256 | the same | the same (r52 / r53) |
| SLVT <= 35% of placed cells | 0% | 5.0% | 0% / 4.8% |
| IR drop <= 3% per rail, block share <= 2% | VDD 0.75%, VSS 0.65% | VDD 0.87%, VSS 0.86% | VDD 0.89 / 1.10%, VSS 0.94 / 1.10% |
| full scan (`make check-scan`) | 7,227 flops, 24 chains, chain 0 124 | the same | 7,229 / 7,224 flops, otherwise the same |
| spare plan, ring group whole | 29 groups, 412 cells, reach 22.8 um | reach 23.5 um | 37 groups, 524 cells, reach 19.4 / 20.6 um |
| DRC on drawn windows, LVS, routing | no judged marker in 5 draws, 161 of 350 windows, pass | 4 draws, 144 windows, pass | 10 draws each, 198 of 320 windows, pass |
| coverage, mutants | 100% / 100%, 29 of 30 and 20 of 20 | the same | 100%, 29 of 30 |
| hand-off models against the routed block | within 2.2 ps | within 3.0 ps | within 1.2 / 5.0 ps |

Release 5.0, the low-profile derivative, will take its columns here once it has recorded runs.
The release list, the GDS digests and every target of releases 3.0 and 4.0 are in
[Releases](doc/releases.rst).

## Closed and open

Release 3.0 brought the block's power under the goals of 85% of release 2.1's in both grades,
with the same function, pins and slot. Both grades pass every sign-off check, their `rtl` items
included, so no 'tool:' row stands for release 3.0. Release 4.0 lays release 3.0's netlists out
on 28,805.4 um2 (r52, r53), within the slot's 29,760 um2, and both grades pass sign-off and the
release bars in a clean checkout. The project's gate-level runs pass on the routed netlists of
both releases with the check's own cell models, and CI on a fresh clone of ab41390 took 688 s
against the aim of 20 minutes.

Open:
- DRC runs on drawn windows only, and release 3.0 had fewer than the ten draws a grade that were
  the target (the table gives the draws and windows).
- Power and IR drop are estimates, because the macros' views are typical only and the
  specification's fixed 27.0 mW for the ten RAMs is added whatever their clocks do.
- Sign-off's bench cannot reach inside the design, so the RAM clock gates are checked only by
  `make check-offset` and the gate cases. Sign-off's mutant run reports a RAM gate held open as
  its one survivor (29 of 30 in both grades), which the gate case `gate_enable_always.patch`
  catches.
- In the clock-tree stage's report of release 3.0 (r41, r42) the RAM clock pins miss their aim by
  up to 32 ps (1.06 GHz) and 35 ps (1.20 GHz), since the tree's levels near the RAMs are some
  50 ps apart. Sign-off and `make gate-timing` judge the result. In the 1.20 GHz grade the RAMs
  lead the registers by 50 ps, not 80.
- Release 4.0 starts at 60.1% utilization, not the specification's 52%, which the slot cannot
  hold (31,284.9 um2 of core against 27,060.5, r50).
- The compact 1.20 GHz grade's hand-off models read up to 5.0 ps from the routed block on
  `tpl_tag[7]`, at the model check's limit (r51).
- Four hand mutants of `ERROR` bit 7 that change it for a single ring cycle pass the whole-chip
  bench, whose ring port serves one read a cycle. The ring-level testbench's second ring catches
  them (release 2.1, runs r31 to r36).
- The 1.20 GHz grade has had the 1.06 GHz grade's pin places since release 2.0 (integration
  notes, section Base-layer revision 2).

## Building and checking

`make` rebuilds every result from the committed files. `GRADE=1g20` selects the 1.20 GHz grade
(build/1g20/) and `OUTLINE=compact` the compact derivative (build/compact/, build/1g20/compact/)
for every target. A layout stage is redone when its inputs' content changes.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, floorplan to placement, and the routed layout with its GDS, picture and hand-off views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make signoff` | the whole sign-off run, then the project's checks on its results (`RUN=` names the run) |
| `make release` | the sign-off run with its release bars |
| `make bench-both` | the bench on rtl/ in both simulators |
| `make check-offset` | every bench run with the checkers bound into the sequencer and the macro models |
| `make check-ring` | the ring-level testbenches of the core reset report and of `ERROR` bit 7 |
| `make gate-timing`, `make power-report` | each RAM gate's insertion delay and slack at SS and FF, and the power by part, unit and macro |
| `make check-cases` | the project's checks on their bad inputs (`-j N` runs N at a time) |
| `make ci` | the test command, its parts side by side on 15 cores (`CI_CORES=N` for fewer), logs in build/ci |

CI runs `bash .ci/run`, which installs what it needs and calls `make ci`. The picture above is
remade from runs/layout.png, the routing stage's picture, by `python3 scripts/picture_small.py`.

## Tools and documents

The project needs the machine's sign-off command, `signoff`, configured in signoff/. Synthesis,
placement and routing, four-state simulation and the equivalence check use the tools that
tools/ lists with their versions, and every file that names them is kept there. Verilator,
OpenROAD, KLayout and Python 3 do the rest, and the ASAP7 platform files are used where they lie
under `$FLOW_HOME/platforms/asap7`.

The documents are the [specification](doc/spec.rst), the [interface](doc/interface.rst) (ports
and ring registers), [power](doc/power.rst), the [integration notes](doc/integration.rst), the
[design review](doc/design_review.rst), the [testbench plan](tb/test_plan.rst), the
[runs](runs/runs.rst) and the [releases](doc/releases.rst).
