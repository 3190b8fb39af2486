# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um. Two grades are built from the same RTL on the same die, macro places,
pins, power grid and M8 feed points, so that a top can take either one: **1.06 GHz** (943 ps,
`make`) and **1.20 GHz** (833 ps, `make GRADE=1g20`).

| 1.06 GHz grade (run r17) | 1.20 GHz grade (run r18) |
|---|---|
| <img src="runs/layout.png" width="420" alt="Routed layout of the 1.06 GHz grade"> | <img src="runs/layout_1g20.png" width="420" alt="Routed layout of the 1.20 GHz grade"> |

## Targets and results

Release 1.2, both grades with 378 spare cells. Figures are sign-off's unless the row names a
project check. r17 and r18 are the recorded whole sign-off runs on release 1.2's layouts, and
the clean checkouts r19 and r20 of commit 285878a rebuilt those layouts byte for byte
(runs/r17_r20_release_1_2.rst).

| Target (specification) | 1.06 GHz | 1.20 GHz |
|---|---|---|
| verdict of `make signoff` | SIGNOFF PASS, 30 passed (r19) | SIGNOFF OPEN, `rtl` open (r20) |
| setup slack >= 0 at SS, `clk` 943 / 833 ps | +43.6 ps (r17) | +21.9 ps (r18) |
| hold slack >= 6 ps at FF inside the block | +15.4 ps (r17) | +12.7 ps (r18) |
| every pipeline stage positive (check-timing) | least S6 +43.6 ps (r17) | least S4 +27.0 ps (r18) |
| SLVT <= 35% of placed cells | 0%, LVT 17.4% (r17) | 5.0%, LVT 14.2% (r18) |
| candidate latency <= 20, interval 256 at 32x32 | 17, 256 (r17) | 17, 256 (r18) |
| IR drop <= 3% per rail, block share <= 2% | VDD 0.88%, VSS 1.14% (r17) | VDD 1.03%, VSS 1.23% (r18) |
| port registers near the mean clock arrival | 23.6 ps, limit 47.15 (r17) | 20.4 ps, limit 41.65 (r18) |
| die area goal <= 33,160 um2 | 33,067 um2, 56.7% used (r17) | 33,067 um2, 57.6% used (r18) |
| placed cells (estimate 50,000), without spares | 37,418 (r17) | 39,511 (r18) |
| lane-group copies from placed timing | 2 (runs/clone_report.txt) | 7 (runs/clone_report_1g20.txt) |
| spare cells, farthest register from a group | 378, 22.5 um (r17) | 378, 23.9 um (r18) |
| power and leakage at TT on the workload (estimate) | 78.1 mW, 1.30 mW (r17) | 85.7 mW, 1.31 mW (r18) |
| DRC on drawn windows, LVS, routing | 0 judged markers; pass (r17) | 0 judged markers; pass (r18) |
| coverage, mutants | 100% / 100%; 29 of 30, 19 of 20 (r17) | the same (r18) |
| hand-off models against the routed block | within 2.1 ps (r17) | within 2.0 ps (r18) |

## Releases

| Release | Commit | Runs | Verdict | Contains |
|---|---|---|---|---|
| 1.0 | 81aca01 | r07, r08 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row) | the 1.06 GHz grade, 56 copies |
| 1.1 | b8d2362 (build and sign-off files) | r10, r11, r12, r15 | 1.06 GHz: as 1.0; 1.20 GHz: SIGNOFF PASS | 1.0's layout and the 1.20 GHz grade |
| 1.2 | 285878a (build and sign-off files; later commits change documents, records and the DRC window count) | r17, r18, r19, r20 | 1.06 GHz: SIGNOFF PASS; 1.20 GHz: SIGNOFF OPEN, `rtl` open (tool row) | both grades with spare cells, the 1.06 GHz grade cloned by placed timing, models with each gate input timed alone |

GDS digests (sha256 of the routed GDS, which carries no time stamps from 1.1 on):

| Release | Grade | sha256 |
|---|---|---|
| 1.0, 1.1 | 1.06 GHz | c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1 (content digest for 1.0, rebuilt in r15) |
| 1.1 | 1.20 GHz | 0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100 (rebuilt in r15) |
| 1.2 | 1.06 GHz | 29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee |
| 1.2 | 1.20 GHz | cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0 |

## Closed and open

Closed: the 1.06 GHz grade is signed off for the first time (r19, SIGNOFF PASS, and the release
bars). Every project check passes on both grades (four-state reset, latency, IR share, SLVT
share, floorplan and spares, scan shift, stage slack, port clocks, clone report, template path,
offset checker, models, abstract pins, drop map, interface slack). The models' hold on the ring
inputs, 9 to 15 ps pessimistic in 1.0 and 1.1, now agrees with the block (runs/model_hold.rst).

Open:
- The 1.20 GHz grade's `rtl` random runs give 60 differences behind its seven copies on the
  layout with spares, where release 1.1's layout gave none; the same happened the other way
  round to the 1.06 GHz grade's two copies (runs r16, r17). The copies are proved equal to the
  synthesized netlist; the item is a 'tool:' row in signoff/pending, so the 1.20 GHz grade
  reads SIGNOFF OPEN and its release bars fail on that item alone. The 1.06 GHz grade passes
  the item on this layout only: since the outcome behind the same copies changed with the
  layout in both grades, a later layout of that grade can fail it again.
- DRC runs on drawn windows only, 70 of the die's 350 in each run: ten draws on each grade's
  layout covered 198 (1.06 GHz) and 201 (1.20 GHz) distinct windows, 57% of the die, with no
  judged marker (runs/r17_r20_release_1_2.rst). The rest of the die is unchecked by the deck.
- Power and IR drop are estimates: the macros' views are typical only, and sign-off adds the
  specification's macro figures to the macros' Liberty power.
- A metal-only change with the spares is described (doc/integration.rst) but was not tried.

## Building and checking

`make` rebuilds every result from the committed files; `GRADE=1g20` selects the 1.20 GHz grade
for every target (build/1g20/). A layout stage is redone when its inputs' content changes.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | synthesis; floorplan to placement; the routed layout, GDS, picture and hand-off views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make signoff` | the whole sign-off run, then the project's checks on its results (`RUN=` names the run) |
| `make release` | the sign-off run with its release bars |
| `make ci` | the test command: function checks, both grades through placement with their checks, the checks' bad inputs |

CI runs `bash .ci/run`, which installs what it needs and calls `make ci`.

## Tools and documents

The project needs the machine's sign-off command, `signoff`, configured in signoff/. Synthesis,
placement and routing, four-state simulation and equivalence use the tools that
tools/README.rst lists. Verilator, OpenROAD, KLayout and Python 3 do the rest, and the ASAP7
platform files are used where they lie under `$FLOW_HOME/platforms/asap7`.

doc/spec.rst is the specification (function, timing, memories, clocks, floorplan, spares,
grades), doc/interface.rst the ports and ring registers, doc/integration.rst the hand-off notes,
doc/design_review.rst the plan's review findings, tb/test_plan.rst the bench's coverage, and
runs/runs.rst the table of runs with a record of each.
