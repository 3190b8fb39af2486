# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a
video encoder. For each coding block it predicts the template above and left of the block for
up to eight bi-prediction merge candidates, costs each prediction by SAD against the
reconstructed template, sorts the candidates by cost and refines the best one by a cross
search of two integer rounds and one quarter-sample round. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files. One
instance serves each of the four encoding pipelines of a data-center transcoder.

The block comes in two grades from the same RTL, on the same die (340.20 x 97.20 um), macro
places, pins and layers, power grid and M8 feed points, so that a top can take either one in the
slot: **1.06 GHz** (943 ps on the core clock, `make`, release 1.0 as released) and **1.20 GHz**
(833 ps, `make GRADE=1g20`). The specification describes both (doc/spec.rst, section Grades).

| 1.06 GHz grade, run r08 | 1.20 GHz grade, run r10 |
|---|---|
| ![Routed layout of the 1.06 GHz grade, run r08](runs/layout.png) | ![Routed layout of the 1.20 GHz grade, run r10](runs/layout_1g20.png) |

## Releases

| Release | Commit | Runs | Verdict | Contains |
|---|---|---|---|---|
| 1.0 | 81aca01 (layout and figures of 52c2f0c) | r07 (recorded), r08 (clean checkout) | `make signoff`: SIGNOFF OPEN, 29 passed, `rtl` open (tool row); `make release`: SIGNOFF FAIL on `rtl` alone | the 1.06 GHz grade |
| 1.1 | b8d2362 (build and sign-off files; later commits change documents and reports) | r10 (1.20 GHz, recorded), r11 and r12 (clean checkouts, runs/r11_r12_release_1_1.rst) | 1.06 GHz, `make signoff`: SIGNOFF OPEN, 29 passed, `rtl` open (tool row), as 1.0; 1.20 GHz, `make signoff GRADE=1g20`: SIGNOFF PASS, 30 passed; `make release GRADE=1g20`: SIGNOFF PASS, 30 passed | the 1.06 GHz grade as in 1.0, byte for byte in its layout, and the 1.20 GHz grade |

Release 1.0 was tagged `v1.0` on the machine that built it; that tag did not reach the
repository, so this list is the record of releases (tags `v1.0` and `v1.1` are added where the
repository keeps tags).

The 1.06 GHz grade's GDS now carries no time stamps, so one layout gives one file: sha256
c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1. Before commit bc06a9d the GDS
writer stamped each file with its build time, in the library and in every structure, so the
checksum of a 1.0 GDS changed with the time of the build: 2aa3c867... for this working copy's
build of the released layout (stamped 2026-12-22 20:54:09), and 329e5374... for a rebuild of
81aca01 made elsewhere, whose file was not at hand here. `make gds-digest` hashes a GDS with its
time stamps set to zero: the stamped file gives c3fc18d5..., the same as the new file's own
checksum. The routed DEF, routed netlist, synthesized netlist and clone list rebuilt from the
1.1 files are byte for byte those of the released layout (runs r08 and r11).

## Status

### Spare cells

Both grades now carry 378 spare cells in 27 groups for metal-only fixes, with every register
within 25 um of a group (22.5 um at 1.06 GHz, 23.9 um at 1.20 GHz), as the specification
describes in its section Spare cells. runs/spares.txt and runs/spares_1g20.txt list them, and
the integration notes say how a fix uses them. Partial sign-off runs r13 and r14
(runs/r13_r14_spares.rst) passed structure, equivalence, placement, LVS, slack and electrical
on both layouts, with +43.6 and +21.9 ps of setup at SS and +15.4 and +12.7 ps of hold at FF.
These layouts have had no whole sign-off run yet, so the tables below still give the layouts of
runs r08 and r10, which have no spares.

### 1.20 GHz grade: signed off

The whole sign-off run r10 (runs/r10_grade_signoff.rst) on the grade's routed layout read
**SIGNOFF PASS maracas-1g20**, 29 checks passed, and every project check passed. Release 1.1's
clean checkout repeated it (run r12, 30 passed with the record compared), and the release bars
(`make release GRADE=1g20`) read SIGNOFF PASS on that checkout. The grade was planned from run r09
(runs/r09_grade_probe.rst), which placed release 1.0's netlist at 833 ps and found every stage
logic-bound: the grade is synthesized at 833 ps, SLVT is kept for timing repair after the clock
tree, and lane-group registers are cloned only where placed slack and load spread call for it.

| Target (specification and grade) | Measured | Run, commit |
|---|---|---|
| clock `clk` 833 ps, setup slack >= 0 at SS (goal period_ns <= 0.833) | +18.3 ps (func), +423.5 ps (shift) | r10, d08c97f |
| hold slack >= 6 ps at FF inside the block | +11.6 ps | r10 |
| every pipeline stage at positive slack, on sign-off's parasitics | S0 to S8 all positive, least S3 +18.3 ps, then S4 +21.5 ps | r10, check-timing |
| SLVT share <= 35% of placed cells | 4.9% (1,909 cells); LVT 16.5% | r10, check-slvt |
| leakage at TT (1.0: 1.30 mW) | 1.31 mW, 0.02 mW of it in standard cells | r10 |
| power at TT on the workload at 833 ps (not a limit) | 85.5 mW (estimate): macros 67.8, cells 17.8 | r10 |
| IR drop <= 3% per rail; block share <= 2% | VDD 1.09%, VSS 1.22% (estimate), map in runs/ir_drop_1g20.png | r10, check-ir |
| block interval <= 256 cycles, candidate latency <= 20 | 256, 17 | r10 bench, check-latency |
| die, macros, pins, grid, feed points as 1.06 GHz | same die 33,067 um2; feed points rebuilt equal; abstract pins pass | r10, check-lef |
| port registers within 5% of the period of the mean arrival | 17.0 ps (limit 41.65) | r10 |
| clock-pin slew <= 60 ps at TT; insertion | 38.5 ps; 255 ps at SS | r10 |
| clones decided by placed timing, each listed | 7 cloned (placed slack under 25 ps, loads over 33 um), 57 kept with reasons: runs/clone_report_1g20.txt | r10, clone-report |
| netlist equal to RTL (rtl), random runs included | pass | r10 |
| DRC, LVS, routing | 0 judged DRC markers on six draws of 70 of 350 windows; LVS and routing pass | r10, seeds 2 to 6 |
| coverage, mutants | 100% and 100%; 29 of 30, 19 of 20 | r10 |
| placed cells (estimate 50,000) | 39,235 placed, 28,643 synthesized | r10 |
| hand-off models against the routed block | as released: SS setup within 1.6 ps, hold up to 14.0 ps pessimistic on ring inputs; each input timed alone: within 1.6 ps at SS and 1.3 ps at FF | r10, and the build of 19a445d (check-model) |

Closed for the 1.20 GHz grade: every check of the sign-off command (function and bench,
coverage, mutants, gate-level simulation, equivalence with the RTL and with the synthesized
netlist, timing in both modes at all corners, clocks, electrical, placement, routing, DRC on the
windows drawn, LVS, power, IR drop, crossings, constraints, the period and die-area goals) and
the project's own checks (four-state reset, latency, IR share, SLVT share, floorplan, scan
shift, stage slack, port clocks, clone report, template path, offset checker, hand-off models,
abstract pins, drop map).

Open for the 1.20 GHz grade: the DRC deck ran on six draws of 70 of the die's 350 windows (the
whole run's and seeds 2 to 6), not on every window; how many distinct windows they cover was not
worked out. Power and IR drop are estimates, because the macros' views are typical only and
sign-off adds the specification's macro figures to the macros' Liberty power. The SS model
read the hold of the ring inputs and `tpl_valid` up to 14.0 ps pessimistic against the routed
block, because the layout tool timed two inputs of a gate on one net as switching together. The
models are now written as sign-off times such gates, and agree within 1.6 ps (the run record Hold of the ring inputs in the hand-off models).
The released 1.1 models are not rewritten.

### 1.06 GHz grade (release 1.0): not signed off

The block at 1.06 GHz is **not signed off**, for one reason alone: the sign-off check ``rtl`` starts each
copy of a cloned register from a value of its own in its random runs, so those runs differ from
the RTL at the interpolator registers that the copies feed. Release 1.0 goes out
from the layout of run r08 (runs/r08_release.rst): ``make signoff`` on a clean checkout of
commit 52c2f0c read SIGNOFF OPEN, 29 checks passed and ``rtl`` open, and every project check
passed; ``make release``, whose bars allow no open item, read SIGNOFF FAIL on that item alone. The item stands in signoff/pending as a 'tool:'
row. It was tried again with signoff 1.6d on 2026-12-23 (``--only rtl`` on the same layout) and
failed as before, with 77 differences. The copies match their originals in cell, clock gate, D and scan enable, and the routed
netlist simulated beside the RTL from one start state had no difference in 240,000 cycles with
each copy started from its original's value, and reproduced the check's differences, in the
lanes that the copies feed only, with each copy started from its own
(runs/r07_routed_signoff.rst). Standing in for the item, sign-off's equiv check proves the
routed netlist, copies included, equal to the synthesized netlist, and ``make equiv`` proves
that equal to the RTL. Release 1.1's clean checkout rebuilt this grade with the same layout and
verdict (run r11).

The RTL is frozen at commit 49d6812. The outline follows from 52% starting utilization at
3.5:1: die 340.20 x 97.20 um (33,067.4 um2), core 335.88 x 92.88 um (31,196.5 um2), derived
in doc/spec.rst, section Outline. The layout of runs r06, r07 and r08 is the same, byte for
byte.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| clock `clk` 943 ps, setup slack >= 0 at SS | +36.9 ps (func), +527.4 ps (shift) | r08, 52c2f0c |
| hold slack >= 0 at FF, 6 ps kept for flat timing | +12.6 ps | r08, 52c2f0c |
| every pipeline stage at positive slack | S0 to S8 all positive, least S6 +36.9 ps, on sign-off's parasitics | r08, check-timing |
| block interval <= 256 cycles (32x32, N = 8) | 256 | r08 bench |
| candidate latency <= 20 cycles | 17 | r08 bench, check-latency |
| die area (goal) <= 33,160 um2, 52% start | 33,067 um2, 52.1% at the start | r08, 52c2f0c |
| port registers within the locked skew of the mean arrival | 20.9 ps (limit 47.15) | r08 |
| clock-pin slew <= 60 ps at TT | 38.2 ps | r08 |
| IR drop <= 3% per rail; block share <= 2% | VDD 0.68%, VSS 1.15% (estimate), map in runs/ir_drop.png | r08, check-ir |
| SLVT share <= 35% | 0% | r08 layout, check-slvt |
| DRC, LVS, routing | 0 judged DRC markers on nine draws of 70 of 350 windows, about 180 windows in all; LVS and routing pass | r08 |
| coverage >= 90% lines and branches | 100% and 100% | r08 |
| mutants | 29 of 30, control 19 of 20; survivors in tb/test_plan.rst | r08 |
| netlist equal to RTL (rtl) | proof passes; random runs: 77 differences at clone-fed registers (tool row) | r08 |
| placed cells (estimate 50,000) | 36,794 placed, 28,222 synthesized, at 8 lanes | r08, r01 |
| utilization | 56.5% routed (52.1% at the start) | r08 |
| clone report complete | runs/clone_report.txt: 56 registers cloned once each (by membership of two lane groups), 8 template-select bits left with +91.0 ps | r08 and r11, make clone-report |
| hand-off models against the routed block | as released: SS within -3.8 ps in setup, hold up to -15.1 ps pessimistic on two ring inputs; each input timed alone: within 2.0 ps | r08, and the build of 19a445d (check-model) |
| power (not a limit) | 78.0 mW at TT on the workload (estimate): macros 63.1 (their Liberty power 36.1 plus the specification's 27.0), cells 14.9, leakage 1.30 | r08 |

Closed for the 1.06 GHz grade: function and bench, coverage, mutants, timing in both modes at all corners, clocks,
electrical, placement, routing, DRC on the windows drawn, LVS, IR drop, power, crossings,
constraints, the die-area goal, equivalence with the synthesized netlist, the project's own
checks (four-state, latency, IR share, SLVT share, floorplan, scan shift, stage slack, port
clocks, clone report, template path, offset checker, hand-off models, abstract pins, drop
map).

Open for the 1.06 GHz grade: the ``rtl`` random item (tool row above). The DRC deck ran on nine draws of 70 of the
die's 350 windows, about 180 of them in all, not on every window. Power and IR drop are estimates, because the macros'
views are typical only. Release 1.0's SS model reads the hold of ``ring_in_data`` and ``ring_in_hop`` up
to 15.1 ps pessimistic against the routed block, because the layout tool timed two inputs of a gate on one
net as switching together. Models written now time each input alone, as sign-off does, and agree within
2.0 ps (the run record Hold of the ring inputs in the hand-off models). The block is one flat
level, so there is no hierarchy to time flat.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: function, arithmetic, search timing, memories, clocks, resets, floorplan |
| doc/interface.rst | ports, transfer rules, ring registers, outcomes where requests meet on one resource |
| doc/integration.rst | hand-off views, budgets, pins, supplies and feed points for the chip team |
| doc/design_review.rst | review findings of the plan and the test or run that covers each |
| tb/test_plan.rst | which bench run covers which case |
| runs/ | the run table and a record of each run that decided something |
| runs/spares.txt, runs/spares_1g20.txt | each grade's spare cells, their places and groups |

## Building and testing

Every result is rebuilt from the committed files by `make`. A layout stage is redone when the
content of one of its inputs changes. `GRADE` chooses the grade: `1g06` (the default, 1.06 GHz,
into build/) or `1g20` (1.20 GHz, into build/1g20/, judged by signoff/maracas-1g20.toml); every
target below takes it, so `make signoff GRADE=1g20` builds and signs off the 1.20 GHz grade.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell table in build/syn |
| `make place` | floorplan, scan swap, global placement, cloning, scan stitching (build/pnr) |
| `make final` | clock tree, routing, GDS, layout picture and the hand-off views (build/views) |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode, from the routed layout |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make bench-local` | all bench runs in Verilator and in the four-state simulator |
| `make signoff` | the sign-off command, whole, then the project's own checks on the routed design, with the generated clone report and drop map (`RUN=` names the run) |
| `make release` | the sign-off command with its release bars, after `make signoff` |
| `make interface-slack` | each interface's worst setup and hold slack on the routed layout and a sign-off run's parasitics |
| `make spare-list` | the list of the routed layout's spare cells in runs/ |
| `make gds-digest` | the routed GDS's checksum with its time stamps set aside (`GDS_DIGEST_WITH=` compares other files) |
| `make ci` | the test command: function checks with mutants and coverage, then for each grade the flow through placement with its checks, equivalence and the early sign-off run, and the project's checks on their bad inputs |

CI runs `bash .ci/run`, which installs what it needs and calls `make ci`.

## Tools

The project needs the machine's sign-off command, `signoff`, which judges the design and is
configured in signoff/. Synthesis, placement and routing, four-state simulation and
equivalence checking use the team's tools, which tools/README.rst lists with their versions
and the steps that each runs; nothing outside tools/ names them. Verilator runs the bench,
OpenROAD draws the layout picture and times the project's checks, KLayout merges the GDS, and
Python 3 runs the model and the checks. The ASAP7 platform files are used where they lie
under `$FLOW_HOME/platforms/asap7`.
