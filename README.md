# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um. Two grades are built from the same RTL on the same die, macro places,
pins, power grid and M8 feed points, so that a top can take either one: **1.06 GHz** (943 ps,
`make`) and **1.20 GHz** (833 ps, `make GRADE=1g20`).

| 1.06 GHz grade, release 2.1 (run r33) | 1.20 GHz grade, release 2.1 (run r34) |
|---|---|
| <img src="runs/layout_eco1.png" width="420" alt="Routed layout of the 1.06 GHz grade, release 2.1"> | <img src="runs/layout_1g20_eco1.png" width="420" alt="Routed layout of the 1.20 GHz grade, release 2.1"> |

## Targets and results

Release 2.1 is metal revision 1 of base-layer revision 2 in both grades: `ERROR` bit 7, a sticky
flag of every core reset that `STATUS` reports, and `ID` `32'h4D41_0201`, made from 12 spare cells
of the ring's group on release 2.0's routed layouts in V1, M2, V2 and M3 alone, with the flag's
flop stitched into scan chain 0 in metal (doc/integration.rst, section Metal revision 1 of base
2). Figures are sign-off's unless the row names a project check; r33 and r34 are the recorded
sign-off runs of the revisions, r35 and r36 the clean checkouts, r31 and r32 release 2.0 rebuilt
from a clean checkout (runs/r31_r36_release_2_1.rst). Release 2.0's figures are in
runs/r27_r30_release_2_0.rst; the revision changes none of the timing figures below.

| Target (specification) | 1.06 GHz, 2.1 | 1.20 GHz, 2.1 |
|---|---|---|
| verdict of `make eco-signoff` | SIGNOFF PASS, 31 passed (r35) | SIGNOFF OPEN, 30 passed, `rtl` open (tool row) (r36) |
| verdict of `make eco-release` | SIGNOFF PASS, 31 passed (r35) | SIGNOFF FAIL on `rtl` alone (r36) |
| setup slack >= 0 at SS, `clk` 943 / 833 ps | +31.1 ps (r33) | +21.9 ps (r34) |
| hold slack >= 6 ps at FF inside the block | +15.0 ps (r33) | +12.5 ps (r34) |
| every pipeline stage positive (check-timing) | least S4 +37.1 ps (r33) | least S3 +26.5 ps (r34) |
| new paths through the revision's pins, setup / hold (make eco-paths) | +664.2 / +20.1 ps (r33) | +546.7 / +20.7 ps (r34) |
| metal-only: cells added, removed, resized, moved; masks | 0, 0, 0, 0; V1 M2 V2 M3 (r33) | 0, 0, 0, 0; V1 M2 V2 M3 (r34) |
| base layers, placement, clock tree, ports, pins frozen (sign-off's frozen check) | pass, 29 nets rerouted (r33) | pass, 30 nets rerouted (r34) |
| flag's flop on scan (make check-scan) | chain 0, 124 flops (r33) | chain 0, 124 flops (r34) |
| SLVT <= 35% of placed cells | 0% (r33) | 3.7% (r34) |
| IR drop <= 3% per rail, block share <= 2% | VDD 1.07%, VSS 1.04% (r33) | VDD 0.77%, VSS 0.93% (r34) |
| power at TT on the workload (estimate) | 78.1 mW (r33) | 86.0 mW (r34) |
| DRC on drawn windows, LVS, routing | 0 judged markers in 15 draws, 219 windows, all 4 changed ones; pass (r33) | 0 judged markers in 11 draws, 210 windows, all 4 changed ones; pass (r34) |
| coverage, mutants | 100% / 100%; 29 of 30, 20 of 20 (r33) | the same (r34) |
| hand-off models against the routed block | within 2.4 ps (r33) | within 4.8 ps (r34) |
| abstract against release 2.0's | equal (r33) | equal (r34) |
| release 2.0 rebuilt from a clean checkout | SIGNOFF OPEN, `rtl` open (tool row); release bars FAIL on it alone; digest equal (r31) | SIGNOFF PASS, release bars PASS; digest equal (r32) |

## Releases

| Release | Commit | Runs | Verdict | Contains |
|---|---|---|---|---|
| 1.0 | 81aca01 | r07, r08 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row) | the 1.06 GHz grade, 56 copies |
| 1.1 | b8d2362 (build and sign-off files) | r10, r11, r12, r15 | 1.06 GHz: as 1.0; 1.20 GHz: SIGNOFF PASS | 1.0's layout and the 1.20 GHz grade |
| 1.2 | 285878a (build and sign-off files; later commits change documents, records and the DRC window count) | r17, r18, r19, r20 | 1.06 GHz: SIGNOFF PASS; 1.20 GHz: SIGNOFF OPEN, `rtl` open (tool row) | both grades with spare cells, the 1.06 GHz grade cloned by placed timing, models with each gate input timed alone |
| 1.3 | d4a6e21 (build and sign-off files; later commits change documents and records) | r21, r22, r23, r24, r25 | 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone | metal revision 1 of both grades: HELD and `ID` 4D41_0101 from spare cells, four masks |
| 2.0 | 9782104 (build and sign-off files; later commits change documents, records and a report script) | r26, r27, r28, r29, r30 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone; 1.20 GHz: SIGNOFF PASS, release bars PASS | base-layer revision 2 of both grades: HELD and the core reset report in the RTL, `ID` 4D41_0200, new registers on scan, 29 spare groups, release 1.2's pins |
| 2.1 | 706e3b8 (build and sign-off files; later commits change documents, records and a project check) | r31, r32, r33, r34, r35, r36 | 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone | metal revision 1 of base 2 in both grades: `ERROR` bit 7, a sticky core-reset flag, and `ID` 4D41_0201 from 12 spare cells, the flag's flop on chain 0, four masks |

GDS digests (sha256 of the routed GDS, which carries no time stamps from 1.1 on):

| Release | Grade | sha256 |
|---|---|---|
| 1.0, 1.1 | 1.06 GHz | c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1 (content digest for 1.0, rebuilt in r15) |
| 1.1 | 1.20 GHz | 0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100 (rebuilt in r15) |
| 1.2 | 1.06 GHz | 29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee |
| 1.2 | 1.20 GHz | cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0 |
| 1.3 | 1.06 GHz, revision 1 | 7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4 (rebuilt in r26) |
| 1.3 | 1.20 GHz, revision 1 | b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4 (rebuilt in r26) |
| 2.0 | 1.06 GHz | 5b66e526c3afb069343823a350100c57e49bd6ce421920f68abf07d50a3f5c61 (rebuilt in r31 and r35) |
| 2.0 | 1.20 GHz | dc76926736886100d9916af1b32a75f39699fb62df80da8b40c88f7620c81a09 (rebuilt in r32 and r36) |
| 2.1 | 1.06 GHz, revision 1 of base 2 | e8ef07365c78893cb505eb918f1d4c11e0a69b91e3b13410fa938fb5c374789c |
| 2.1 | 1.20 GHz, revision 1 of base 2 | df965d3d9af31eef8a26a9e5112979b06cc2c4a921c2d2382160c80358bc276a |

## Closed and open

Closed in release 2.1: a core reset can no longer be missed by software that polls the ring at an
ordinary interval, since `ERROR` bit 7 keeps every reset that `STATUS` bit 1 reports until
software clears it after the report (the interface, section Core reset flag in ERROR); the
revised bench's reset-flag run polls `ERROR` every 9 and 10 ring cycles at every start phase of
the short-reset run in both simulators at both periods, and the ring-level testbench compares bit 7
with bit 1 of the same ring cycle with five synchronizer models. The revision is metal-only in both
grades (sign-off's frozen check, four masks), its flag flop is on scan chain 0, and the 1.06 GHz
revision passes every check, its `rtl` item included, and its release bars. The design review of
the change (doc/design_review.rst, R21-01 to R21-06) found two faults of verification and
documentation and four smaller ones, all fixed or restated. The floorplan stage's pin-file check
has its bad-input case in `make check-cases` (`floorplan-pins-case`). Release 2.0's two layouts
were rebuilt from a clean checkout with their released digests (r31, r32, and again in r35, r36).

Open:
- The 1.20 GHz revision is not signed off: its `rtl` random runs give 51 differences from cycle
  280 at interpolator registers that copies of cloned registers feed (r34, and the same in r36), although the
  revision changes only the ring and its base passes the item (r28, r30, r32). It is a 'tool:'
  row in signoff/pending beside release 2.0's 1.06 GHz row, whose 51 differences from cycle 255
  came again in r31; the 1.06 GHz revision passes the item (r33 and r35). Sign-off's equiv check
  proves both revised netlists, copies and spares included, equal to the revised synthesis.
- DRC runs on drawn windows only: 15 draws on the 1.06 GHz revision reached 219 of the
  die's 350 windows and 11 on the 1.20 GHz revision 210, every window that the revision changed
  among them (runs/r31_r36_release_2_1.rst).
- Power and IR drop are estimates: the macros' views are typical only.
- Mutants: one survivor of all modules, the template register file's write clock inverted,
  which no port of the block can see (tb/test_plan.rst). Four hand mutants of the flag that
  change bit 7 for a single ring cycle pass the whole-chip bench, whose ring port serves one read
  a cycle; the ring-level testbench's second ring catches them.
- The 1.20 GHz grade has the 1.06 GHz grade's pin places since release 2.0; a top built around
  release 1.2's 1.20 GHz grade must take the new places (doc/integration.rst, section Base-layer
  revision 2).
- Release 2.0 itself keeps its single-cycle `STATUS` bit 1 report: only release 2.1 has the flag.

## Building and checking

`make` rebuilds every result from the committed files; `GRADE=1g20` selects the 1.20 GHz grade
for every target (build/1g20/). A layout stage is redone when its inputs' content changes.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | synthesis; floorplan to placement; the routed layout, GDS, picture and hand-off views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make signoff` | the whole sign-off run, then the project's checks on its results (`RUN=` names the run) |
| `make release` | the sign-off run with its release bars |
| `make eco`, `make eco-signoff`, `make eco-release` | release 2.1, metal revision 1 of base 2, of the grade on its release 2.0 routed layout (eco/ holds its RTL and bench patches and spare mappings; release 1.3's are in its commit); its sign-off and project checks; its release bars |
| `make eco-bench`, `make eco-check-ring` | the revised bench on the revised RTL in both simulators; the ring-level testbench of `ERROR` bit 7 |
| `make new-paths` | setup and hold into and out of each register that release 2.0 adds, on sign-off's parasitics |
| `make check-ring` | the ring-level testbench of the core reset report, with two- and three-cycle synchronizer models |
| `make ci` | the test command: function checks (bench, mutants, coverage) of release 2.0 and of the revision, both ring-level testbenches, both grades through placement with their checks, the checks' bad inputs |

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
