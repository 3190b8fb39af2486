# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a
video encoder. For each coding block it predicts the template above and left of the block for
up to eight bi-prediction merge candidates, costs each prediction by SAD against the
reconstructed template, sorts the candidates by cost and refines the best one by a cross
search of two integer rounds and one quarter-sample round. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, at
1.06 GHz (943 ps) on the core clock. One instance serves each of the four encoding pipelines
of a data-center transcoder.

![Routed layout of maracas, run r08](runs/layout.png)

## Status

The block is **not signed off**, for one reason alone: the sign-off check ``rtl`` starts each
copy of a cloned register from a value of its own in its random runs, so those runs differ from
the RTL at the interpolator registers that the copies feed. Release 1.0 (tag ``v1.0``) goes out
from the layout of run r08 (runs/r08_release.rst): ``make signoff`` on a clean checkout of
commit 52c2f0c read SIGNOFF OPEN, 29 checks passed and ``rtl`` open, and every project check
passed; ``make release``, whose bars allow no open item, read SIGNOFF FAIL on that item alone. The item stands in signoff/pending as a 'tool:'
row. The copies match their originals in cell, clock gate, D and scan enable, and the routed
netlist simulated beside the RTL from one start state had no difference in 240,000 cycles with
each copy started from its original's value, and reproduced the check's differences, in the
lanes that the copies feed only, with each copy started from its own
(runs/r07_routed_signoff.rst). Standing in for the item, sign-off's equiv check proves the
routed netlist, copies included, equal to the synthesized netlist, and ``make equiv`` proves
that equal to the RTL.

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
| clone report complete | runs/clone_report.txt: 56 registers cloned once each, 8 template-select bits left with +91.0 ps | r08, make clone-report |
| hand-off models against the routed block | SS within -3.8 ps in setup, hold up to -15.1 ps pessimistic on two ring inputs | r08, check-model |
| power (not a limit) | 78.0 mW at TT on the workload (estimate) | r08 |

Closed: function and bench, coverage, mutants, timing in both modes at all corners, clocks,
electrical, placement, routing, DRC on the windows drawn, LVS, IR drop, power, crossings,
constraints, the die-area goal, equivalence with the synthesized netlist, the project's own
checks (four-state, latency, IR share, SLVT share, floorplan, scan shift, stage slack, port
clocks, clone report, template path, offset checker, hand-off models, abstract pins, drop
map).

Open: the ``rtl`` random item (tool row above). The DRC deck ran on nine draws of 70 of the
die's 350 windows, about 180 of them in all, not on every window. Power and IR drop are estimates, because the macros'
views are typical only. The SS model reads the hold of ``ring_in_data`` and ``ring_in_hop`` up
to 15.1 ps pessimistic against the routed block, for a reason not found. The block is one flat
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

## Building and testing

Every result is rebuilt from the committed files by `make`. A layout stage is redone when the
content of one of its inputs changes.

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
| `make ci` | the test command: function checks with mutants and coverage, the flow through global placement with its checks, equivalence, the early sign-off run, and the project's checks on their bad inputs |

CI runs `bash .ci/run`, which installs what it needs and calls `make ci`.

## Tools

The project needs the machine's sign-off command, `signoff`, which judges the design and is
configured in signoff/. Synthesis, placement and routing, four-state simulation and
equivalence checking use the team's tools, which tools/README.rst lists with their versions
and the steps that each runs; nothing outside tools/ names them. Verilator runs the bench,
OpenROAD draws the layout picture and times the project's checks, KLayout merges the GDS, and
Python 3 runs the model and the checks. The ASAP7 platform files are used where they lie
under `$FLOW_HOME/platforms/asap7`.
