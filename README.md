# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um.

Two grades are built from the same RTL on the same die, macro places, pins, power grid and M8
feed points, so that a top can take either one: **1.06 GHz** (943 ps, `make`) and **1.20 GHz**
(833 ps, `make GRADE=1g20`), by default those of release 3.0. Release 4.0, the compact
derivative, lays the same netlists out on 317.52 x 90.72 um (`make OUTLINE=compact`). Release
5.0, the low-profile derivative, holds each patch bank in two 256x64 macros on a 5:1 die of
399.60 x 79.92 um for slots too low for the 84 um macros (`make OUTLINE=low`). Both take either
grade.

![Routed layout of the 1.06 GHz grade, release 3.0](runs/layout_small.png)

The 1.06 GHz grade of release 3.0 as routed in run r41 (commit d593248).

## Targets and results

Figures are sign-off's unless the target names a project check, and come from the run that heads
their column unless the cell names another. r41 and r42 are release 3.0's recorded runs (commit
d593248), r43 and r44 its clean checkout (33389c6), r37 and r38 release 2.1's power (faa2a24);
r50 and r51 are release 4.0's recorded runs (80562c1), r52 and r53 its clean checkout (8c5af90);
r57 and r58 are release 5.0's recorded runs (d44e954).

| Target | 1.06 GHz, 3.0 (r41) | 1.20 GHz, 3.0 (r42) | 4.0 compact, 1.06 / 1.20 (r50 / r51) | 5.0 low-profile, 1.06 / 1.20 (r57 / r58) |
|---|---|---|---|---|
| `make signoff` and `make release` | SIGNOFF PASS, 30 passed (r43) | the same (r44) | the same (r52 / r53) | SIGNOFF PASS, 29 passed; clean checkout SIGNOFF PASS, 30 passed, signoff and release in both (r59 / r60) |
| power at TT on the workload, goal 85% of 2.1's | 61.1 mW, goal 66.4 (2.1: 78.1, r37) | 66.0 mW, goal 73.0 (2.1: 86.0, r38) | 61.30 / 67.27 mW | 79.45 / 86.78 mW, no goal (16 patch macro clocks) |
| setup slack >= 0 at SS | +40.7 ps | +16.8 ps | +16.7 / +14.5 ps | +17.2 / +26.9 ps |
| hold slack >= 6 ps at FF | +15.0 ps | +12.8 ps | +12.3 / +13.6 ps | +11.3 / +12.9 ps |
| every pipeline stage positive (`make check-timing`) | least S6 +40.7 ps | least S4 +16.8 ps | S4 +40.9 / S6 +31.6 ps | S6 +47.4 / S6 +26.9 ps |
| RAM clock gates, enable slack (`make gate-timing`) | +191.6 ps | +135.4 ps | +172.9 / +111.8 ps | +150.6 / +100.0 ps, 16 patch gates |
| latency <= 20 cycles, a block every 256 | 17 cycles, 256 | the same | the same | the same |
| SLVT <= 35% of placed cells | 0% | 5.0% | 0% / 4.8% | 0% / 3.0% |
| IR drop <= 3% per rail, block share <= 2% | VDD 0.75%, VSS 0.65% | 0.87%, 0.86% | 0.89 / 1.10%, 0.94 / 1.10% | 1.19 / 1.18%, 1.13 / 1.09% |
| full scan (`make check-scan`) | 7,227 flops, 24 chains, chain 0 124 | the same | 7,229 / 7,224 flops | 7,235 / 7,229 flops |
| spare plan, ring group whole | 29 groups, 412 cells, reach 22.8 um | reach 23.5 um | 37 groups, 524 cells, reach 19.4 / 20.6 um | 37 groups, 524 cells, reach 21.8 / 18.8 um |
| DRC on drawn windows, LVS, routing | no judged marker, 10 draws, 199 of 350 windows, pass | 10 draws, 201 windows, pass | 10 draws each, 198 of 320 windows, pass | no judged marker, 10 draws each, 187 / 188 of 320 windows, pass |
| coverage, mutants | 100% / 100%, 29 of 30 and 20 of 20 | the same | 100%, 29 of 30 | 100%, 30 of 30 and 20 of 20 |
| hand-off models against the routed block | within 2.2 ps | within 3.0 ps | within 1.2 / 5.0 ps | within 1.7 / 1.3 ps |

Die areas: 3.0 33,067.4 um2, 4.0 28,805.4 um2, 5.0 31,936.0 um2. Release 3.0's DRC draws were
completed on its layouts rebuilt byte for byte (draws in the release 5.0 record). The release
list, the GDS digests and every target of each release are in [Releases](doc/releases.rst).

## Closed and open

Release 3.0 brought the block's power under the goals of 85% of release 2.1's in both grades.
Release 4.0 lays its netlists out on 28,805.4 um2, within its slot's 29,760 um2. Release 5.0
keeps its function in sixteen 256x64 patch macros, each with its own clock gate, on a 5:1 die
within the slot's 33,160 um2. Every grade of the three passes sign-off, its `rtl` items included,
so no 'tool:' row stands. The project's gate-level runs pass on their routed netlists with the
check's own cell models. The compact 1.20 GHz grade's models read 5.0 ps from the routed block on
`tpl_tag[7]` because that input reaches its first cell over 100 um of wire, which a model can
only lump (integration notes, section Hand-off). CI (`bash .ci/run` on a fresh clone of 540f15f
with an empty HOME, nothing else running) passed in 641 s.

Open:
- DRC runs on drawn windows only (the table gives the draws and windows).
- Power and IR drop are estimates: the macros' views are typical only, and a fixed 27.0 mW for
  the RAMs is added. Release 5.0's power is 18 and 21 mW over release 3.0's because each 256x64
  macro's view charges a 256x128 macro's energy per clock edge, on twice the clock edges.
- Releases 4.0 and 5.0 start at 60.1% and 54.5% utilization, not the specification's 52%,
  which their slots cannot hold.
- In release 5.0 the north data pins keep release 3.0's order, in which a bank's two halves
  alternate, so half of them lie up to 48 um from their macro's channel (design review R5-01).
  Its RAM clock pins, at the top of the macro row, miss their aim in the tree by up to 166 ps
  (release 3.0: 32 and 35 ps); sign-off and `make gate-timing` pass.
- Sign-off's bench cannot reach inside the design, so the RAM clock gates are checked by `make
  check-offset` and the gate cases; release 3.0's mutant run keeps a RAM gate held open as its one
  survivor (29 of 30), which `gate_enable_always.patch` catches.
- Four one-cycle hand mutants of `ERROR` bit 7 pass the whole-chip bench and fail the ring-level
  bench (runs r31 to r36).
- The 1.20 GHz grade has had the 1.06 GHz grade's pin places since release 2.0.

## Building and checking

`make` rebuilds every result from the committed files. `GRADE=1g20` selects the 1.20 GHz grade
(build/1g20/), `OUTLINE=compact` the compact derivative (build/compact/) and `OUTLINE=low` the
low-profile derivative (build/low/) for every target. A layout stage is redone when its inputs' content changes.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, floorplan to placement, and the routed layout with its GDS, picture and hand-off views |
| `make equiv` | the synthesized netlist proved equal to the RTL; CI proves those of both grades and the low-profile outline's 1.06 GHz netlist |
| `make equiv-place` | the placed netlist proved equal to the synthesized one (each register copy starting like its source), which `make equiv` proves equal to the RTL; CI proves the base layouts of both grades and the compact and low-profile 1.06 GHz layouts |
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
