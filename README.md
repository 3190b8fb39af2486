# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um.

Two grades are built from the same RTL on the same die, macro places, pins, power grid and M8
feed points, so that a top can take either one: **1.06 GHz** (943 ps, `make`) and **1.20 GHz**
(833 ps, `make GRADE=1g20`), by default those of release 3.1. Release 4.1, the compact
derivative, lays the same netlists out on 317.52 x 90.72 um (`make OUTLINE=compact`). Release
5.1, the low-profile derivative, holds each patch bank in two 256x64 macros on a 5:1 die of
399.60 x 79.92 um for slots too low for the 84 um macros (`make OUTLINE=low`). Both take either
grade. Releases 3.1, 4.1 and 5.1 are releases 3.0, 4.0 and 5.0 laid out anew from the RTL with
the repaired core reset report and clear rule of `ERROR` bit 7 (interface, sections Core reset in
STATUS and Core reset flag in ERROR), on the same outlines, pins and feed points.

![Routed layout of the 1.06 GHz grade, release 3.1](runs/layout_small.png)

The 1.06 GHz grade of release 3.1 as routed for run r61 (commit 73c6f03).

## Targets and results

Figures are sign-off's unless the target names a project check. r61 to r64, r66 and r67 are
the recorded whole sign-off runs of the six layouts, each followed by the project's checks, at
commit 73c6f03 (r61 to r64) and 7f3c029 (r66, r67), which changes only the low-profile outline's
clock tree after r65 failed on port skew (record runs/r61_r67_release_3_1.rst). The figures of releases 3.0, 4.0 and 5.0 are in
[Releases](doc/releases.rst).

| Target | 3.1, 1.06 / 1.20 GHz (r61 / r62) | 4.1 compact (r63 / r64) | 5.1 low-profile (r66 / r67) |
|---|---|---|---|
| `make signoff` | SIGNOFF PASS, 29 passed (record written) in each | the same | the same |
| `make release` | SIGNOFF PASS, 30 passed / SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed / SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed / SIGNOFF PASS, 30 passed |
| power at TT on the workload (estimate), goal 85% of 2.1's | 60.84 / 66.90 mW, goals 66.4 / 73.0 | 61.30 / 66.91 mW, the same goals | 78.97 / 86.75 mW, no goal (16 patch macro clocks) |
| setup slack >= 0 at SS | +23.0 / +21.8 ps | +32.1 / +29.8 ps | +45.2 / +26.2 ps |
| hold slack >= 6 ps at FF | +14.4 / +10.4 ps | +15.9 / +8.2 ps | +10.2 / +13.1 ps |
| every pipeline stage positive (`make check-timing`) | least S3 +39.4 / S4 +27.3 ps | S4 +32.1 / S3 +48.9 ps | S3 +45.2 / S6 +29.8 ps |
| RAM clock gates, enable slack (`make gate-timing`) | +125.5 / +152.5 ps | +106.8 / +141.4 ps | +188.2 / +65.8 ps, 16 patch gates |
| latency <= 20 cycles, a block every 256 | 17 cycles, 256 | the same | the same |
| SLVT <= 35% of placed cells | 0.0% / 6.0% | 0.0% / 7.1% | 0.0% / 2.6% |
| IR drop <= 3% per rail, block share <= 2% | VDD 0.71 / 0.87%, VSS 0.97 / 0.98% | 0.87 / 1.06%, 0.95 / 1.20% | 1.43 / 1.16%, 1.31 / 1.07% |
| full scan (`make check-scan`), 24 chains | 7,240 / 7,232 flops, chain 0 132 | 7,241 / 7,239 flops | 7,239 / 7,239 flops |
| spare plan, ring group whole | 29 groups, 412 cells, reach 22.4 / 24.4 um | 37 groups, 524 cells, reach 20.5 / 20.6 um | 37 groups, 524 cells, reach 17.9 / 19.1 um |
| DRC on drawn windows, LVS, routing | no judged marker, one draw each, 70 of 350 windows, pass | one draw each, 64 of 320 windows, pass | one draw each, 64 of 320 windows, pass |
| coverage, mutants | 100%, 29 of 30 and 20 of 20 in each | the same | 100%, 30 of 30 and 20 of 20 in each |
| hand-off models against the routed block | within 1.1 / 1.3 ps | within 1.9 / 1.6 ps | within 1.1 / 1.0 ps |
| equivalence with the RTL in CI | placed netlists of both grades, through the synthesized netlist (`make equiv-place`) | the 1.06 GHz placed netlist | the 1.06 GHz synthesized and placed netlists |
| core reset report and `ERROR` bit 7 (`make check-ring`) | the ring-level benches pass with every synchronizer model at both periods; the ring of 3.0 fails the report bench | the same RTL | the same RTL |

Die areas: 3.1 33,067.4 um2, 4.1 28,805.4 um2, 5.1 31,936.0 um2. The release list, the GDS
digests and every target of each release are in [Releases](doc/releases.rst).

## Closed and open

Every layout of releases 3.1, 4.1 and 5.1 passes sign-off with its `rtl` items, and the project's
checks pass on each. STATUS bit 1 now stays 1 from the first read in which bit 0 shows a core
reset until that reset's renewed snapshot, and a clear of `ERROR` bit 7 no longer loses a reset
whose report began after software's last read (test plan, section Report bench). CI proves the
placed netlist of each layout that it builds, through its synthesized netlist. CI (`make ci` with
`CI_CORES=7` on a fresh clone of 73c6f03, beside two sign-off runs) passed in 19 min 13 s. Later
commits change only the low-profile outline's tree setting, documents and records; CI alone was
not timed on them.

Open:
- `ID` still reads `32'h4D41_0300`, which the testbench's locked `ID` check holds, so software
  cannot tell releases 3.1, 4.1 and 5.1 from 3.0, 4.0 and 5.0 by it.
- The placed netlist's proof against the RTL in one job is undecided (signoff/pending); CI proves
  it in two decided jobs, placed against synthesized and synthesized against the RTL, which hold
  together when every register copy powers up like its source.
- One hand mutant of the repaired ring (the snapshot-in-reset load left out of bit 7's set
  terms) passes every bench: the same load sets the renewing flag and the report level reaches
  bit 7 within one ring cycle of it, so no read can tell it apart (test plan).
- DRC runs on drawn windows only, one draw per layout for these releases.
- Power and IR drop are estimates: the macros' views are typical only, and a fixed 27.0 mW for
  the RAMs is added. Release 5.1's power is over 3.1's because each 256x64 macro's view charges a
  256x128 macro's energy per clock edge, on twice the clock edges.
- Releases 4.1 and 5.1 start at 60.1% and 54.5% utilization, not the specification's 52%, which
  their slots cannot hold.
- In release 5.1 the north data pins keep release 3.0's order, in which a bank's two halves
  alternate, so half of them lie up to 48 um from their macro's channel (design review R5-01).
- Sign-off's bench cannot reach inside the design, so the RAM clock gates are checked by `make
  check-offset` and the gate cases; on the base and compact outlines sign-off's mutant run keeps a
  RAM gate held open as its one survivor (29 of 30), which `gate_enable_always.patch` catches.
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
| `make check-ring` | the ring-level testbenches of the core reset report and of `ERROR` bit 7, the report bench among them (`make check-report`) |
| `make gate-timing`, `make power-report` | each RAM gate's insertion delay and slack at SS and FF, and the power by part, unit and macro |
| `make check-cases` | the project's checks on their bad inputs (`-j N` runs N at a time) |
| `make ci` | the test command, its parts side by side on 15 cores (`CI_CORES=N` for fewer), logs in build/ci |

CI runs `bash .ci/run`, which installs what it needs and calls `make ci`. Release 2.1's metal change, its RTL and bench patches and its spare-cell scripts, is not in the head's build; it runs from commit 706e3b8 (`make eco`), and releases 3.0, 4.0 and 5.0 rebuild from e8f6ba1. The picture above is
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
