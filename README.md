# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a
video encoder. For each coding block it predicts the template above and left of the block for
up to eight bi-prediction merge candidates, costs each prediction by SAD against the
reconstructed template, sorts the candidates by cost and refines the best one by a cross
search of two integer rounds and one quarter-sample round. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, at
1.06 GHz (943 ps) on the core clock. One instance serves each of the four encoding pipelines
of a data-center transcoder.

![Routed layout of maracas](runs/layout.png)

## Status

The block is **not signed off**. The whole sign-off run r04 (runs/r04_routed_signoff.rst) on
the routed layout of the flow at commit 5369b7f passed 28 checks and failed one, ``rtl``, whose
random runs differ from the RTL only at registers fed by cloned registers. That item stands in
signoff/pending as a 'tool:' row: the check appears to start each copy from a value of its own.
Standing in for it, sign-off's equiv check proves the routed netlist, copies included, equal to
the synthesized netlist, and ``make equiv`` proves that equal to the RTL. With the row listed,
the next whole run is expected to read SIGNOFF OPEN, not PASS; that run has not been made.

The RTL is frozen at commit 49d6812. From here an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline, set at the freeze from 52%
starting utilization at 3.5:1: die 347.76 x 99.36 um (34,553.4 um2), core 343.44 x 95.04 um
(32,640.5 um2), derived in doc/spec.rst, section Outline.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| clock `clk` 943 ps, setup slack >= 0 at SS | +32.4 ps (func), +590.7 ps (shift) | r04, 5369b7f |
| hold slack >= 0 | +10.7 ps (FF) | r04, 5369b7f |
| every pipeline stage at positive slack | S0 to S8 all positive, least S4 +59.0 ps (project timing) | r04, 5369b7f |
| block interval <= 256 cycles (32x32, N = 8) | 256 | r04 bench |
| candidate latency <= 20 cycles | 17 | r04 bench, check-latency |
| port registers within the locked skew of the mean arrival | 16.6 ps (limit 47.15) | r04 |
| clock-pin slew <= 60 ps at TT | 38.1 ps | r04 |
| IR drop <= 3% per rail; block share <= 2% | VDD 0.98%, VSS 1.15% (estimate) | r04, check-ir |
| SLVT share <= 35% | 0% | r04 layout, check-slvt |
| DRC, LVS, routing | 0 judged DRC markers on 70 of 350 windows; LVS and routing pass | r04 |
| coverage >= 90% lines and branches | 100% and 100% | r04 |
| mutants | 29 of 30, control 19 of 20; survivors in tb/test_plan.rst | r04 |
| netlist equal to RTL (rtl) | proof passes; random runs: 58 differences at clone-fed registers (tool row) | r04 |
| placed cells (estimate 50,000) | 36,027 placed, 28,222 synthesized, at 8 lanes | r04, r01 |
| utilization | 53.8% routed (49.8% at the start) | r04 |
| clone report complete | 56 registers, one copy each | r04, check-timing |
| power (not a limit) | 77.8 mW at TT on the workload (estimate) | r04 |

Closed: function and bench, coverage, mutants, timing in both modes at all corners, clocks,
electrical, placement, routing, DRC on the windows drawn, LVS, IR drop, power, crossings,
constraints, equivalence with the synthesized netlist, the project's own checks (four-state,
latency, IR share, SLVT share, floorplan, scan shift, stage slack, port clocks, clone report,
template path).

Open: the ``rtl`` random item (tool row above); the locked cell ceiling of 100,000, which
misstates the specification's 50,000 (row ``lock-cells`` in signoff/pending); the DRC deck ran
on 70 of the die's 350 windows only; power and IR drop are estimates, because the macros' views
are typical only. The block is one flat level, so there is no hierarchy to time flat.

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
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make bench-local` | all bench runs in Verilator and in the four-state simulator |
| `make signoff` | the sign-off command, whole, then the project's own checks on the routed design |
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
