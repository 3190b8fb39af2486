# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um. Two grades are built from the same RTL on the same die, macro places,
pins, power grid and M8 feed points, so that a top can take either one: **1.06 GHz** (943 ps,
`make`) and **1.20 GHz** (833 ps, `make GRADE=1g20`).

| 1.06 GHz grade, revision 1 (run r21) | 1.20 GHz grade, revision 1 (run r22) |
|---|---|
| <img src="runs/layout_eco1.png" width="420" alt="Routed layout of the 1.06 GHz grade, metal revision 1"> | <img src="runs/layout_1g20_eco1.png" width="420" alt="Routed layout of the 1.20 GHz grade, metal revision 1"> |

## Targets and results

Release 1.3 is metal revision 1 of both grades: release 1.2's layouts with `STATUS` bit 3 (HELD)
and `ID` `32'h4D41_0101`, made with 16 and 14 spare cells in V1, M2, V2 and M3 alone
(doc/integration.rst, section Metal revision 1). Figures are sign-off's unless the row names a
project check; r21 and r22 are the recorded sign-off runs of the revised layouts, r23 and r24
the clean checkouts, which rebuilt them byte for byte (runs/r21_r25_metal_revision_1.rst).
Release 1.2's figures, from which only the rows marked below moved, are in
runs/r17_r20_release_1_2.rst.

| Target (specification) | 1.06 GHz, revision 1 | 1.20 GHz, revision 1 |
|---|---|---|
| verdict of `make eco-signoff` | SIGNOFF PASS, 31 passed (r23) | SIGNOFF OPEN, `rtl` open (r24) |
| verdict of `make eco-release` | SIGNOFF PASS (r23) | SIGNOFF FAIL on `rtl` alone (r24) |
| setup slack >= 0 at SS, `clk` 943 / 833 ps | +43.6 ps (r21) | +22.0 ps (r22) |
| hold slack >= 6 ps at FF inside the block | +15.4 ps (r21) | +12.7 ps (r22) |
| every pipeline stage positive (check-timing) | least S6 +43.6 ps (r21) | least S4 +27.0 ps (r22) |
| the revision's new paths, setup / hold | +324.7 / +34.1 ps (r21) | +216.5 / +34.2 ps (r22) |
| frozen: cells added, removed, resized, moved | 0, 0, 0, 0; 35 nets rerouted (r21) | 0, 0, 0, 0; 31 nets rerouted (r22) |
| masks changed from release 1.2 (make eco-masks) | V1, M2, V2, M3 (r23) | V1, M2, V2, M3 (r24) |
| SLVT <= 35% of placed cells | 0%, as 1.2 | 5.0%, as 1.2 |
| candidate latency <= 20, interval 256 at 32x32 | 17, 256 (r21) | 17, 256 (r22) |
| IR drop <= 3% per rail, block share <= 2% | VDD 0.88%, VSS 1.14% (r21) | VDD 1.03%, VSS 1.23% (r22) |
| port registers near the mean clock arrival | 23.6 ps, limit 47.15 (r21) | 20.4 ps, limit 41.65 (r22) |
| die area goal <= 33,160 um2 | 33,067 um2, as 1.2 | 33,067 um2, as 1.2 |
| power and leakage at TT on the workload (estimate) | 78.1 mW, 1.30 mW (r21) | 85.7 mW, 1.31 mW (r22) |
| DRC on drawn windows, LVS, routing | 0 judged markers; pass (r21, 14 draws) | 0 judged markers; pass (r22, 16 draws) |
| coverage, mutants | 100% / 100%; 29 of 30, 19 of 20 (r23) | the same (r24) |
| hand-off models against the routed block; abstract | within 2.1 ps; equal to 1.2's (r21) | within 2.0 ps; equal to 1.2's (r22) |

## Releases

| Release | Commit | Runs | Verdict | Contains |
|---|---|---|---|---|
| 1.0 | 81aca01 | r07, r08 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row) | the 1.06 GHz grade, 56 copies |
| 1.1 | b8d2362 (build and sign-off files) | r10, r11, r12, r15 | 1.06 GHz: as 1.0; 1.20 GHz: SIGNOFF PASS | 1.0's layout and the 1.20 GHz grade |
| 1.2 | 285878a (build and sign-off files; later commits change documents, records and the DRC window count) | r17, r18, r19, r20 | 1.06 GHz: SIGNOFF PASS; 1.20 GHz: SIGNOFF OPEN, `rtl` open (tool row) | both grades with spare cells, the 1.06 GHz grade cloned by placed timing, models with each gate input timed alone |
| 1.3 | d4a6e21 (build and sign-off files; later commits change documents and records) | r21, r22, r23, r24, r25 | 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone | metal revision 1 of both grades: HELD and `ID` 4D41_0101 from spare cells, four masks |

GDS digests (sha256 of the routed GDS, which carries no time stamps from 1.1 on):

| Release | Grade | sha256 |
|---|---|---|
| 1.0, 1.1 | 1.06 GHz | c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1 (content digest for 1.0, rebuilt in r15) |
| 1.1 | 1.20 GHz | 0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100 (rebuilt in r15) |
| 1.2 | 1.06 GHz | 29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee |
| 1.2 | 1.20 GHz | cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0 |
| 1.3 | 1.06 GHz, revision 1 | 7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4 |
| 1.3 | 1.20 GHz, revision 1 | b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4 |

## Closed and open

Closed: the first metal-only revision of both grades, made by a scripted stage from a mapping
file, routed on M2 and M3 with the tie nets' wires held, signed off with a `[frozen]` table
that holds the base layers, placement, tree, ports, pins and every layer from V3 up (r21 to
r24). The 1.06 GHz revision is signed off (SIGNOFF PASS and the release bars, r23). The head
still builds release 1.2's two layouts byte for byte. The revision's design review is in
doc/design_review.rst (MR-01 to MR-08).

Open:
- The 1.20 GHz grade's `rtl` random runs differ behind its seven copies, in the base layout
  (60 differences, tried again in r25) and in the revision (50, r22 and r24). The copies are
  proved equal to the synthesized netlist; the item is a 'tool:' row in signoff/pending for
  `maracas-1g20` and `maracas-1g20-eco1`, so that grade reads SIGNOFF OPEN and its release bars
  fail on that item alone. The 1.06 GHz grade passes it on these layouts only.
- Core resets shorter than four `ring_clk` cycles (40 ns) clear the core but may not show in
  `STATUS` or `BLOCKS`, and HELD can then read 1 with no sign of the reset (design review MR-01,
  a fault since release 1.0). The specification states the 40 ns condition; the fix needs a
  base-layer revision. `make eco-short-reset` shows the fault and fails.
- The revision's two used flops are off the scan chains, so its logic is tested by function
  only; test coverage was not measured.
- DRC runs on drawn windows only: 7 of the 21 windows that the 1.06 GHz revision changed, and
  6 of the 1.20 GHz revision's 26, were reached by no draw (runs/r21_r25_metal_revision_1.rst).
  Ten draws of each release 1.2 layout covered 57% of the die.
- Power and IR drop are estimates: the macros' views are typical only, and sign-off adds the
  specification's macro figures to the macros' Liberty power.
- The surviving control mutant (since release 1.2): `capture` inverted as the condition of
  `snapshot_templates` lets that field change between captures, which zero-delay simulation
  cannot see.

## Building and checking

`make` rebuilds every result from the committed files; `GRADE=1g20` selects the 1.20 GHz grade
for every target (build/1g20/). A layout stage is redone when its inputs' content changes.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | synthesis; floorplan to placement; the routed layout, GDS, picture and hand-off views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make signoff` | the whole sign-off run, then the project's checks on its results (`RUN=` names the run) |
| `make release` | the sign-off run with its release bars |
| `make eco`, `make eco-signoff`, `make eco-release` | metal revision 1 of the grade on release 1.2's layout; its sign-off and project checks; its release bars |
| `make ci` | the test command: function checks of both releases' benches, both grades through placement with their checks, the checks' bad inputs |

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
