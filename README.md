# MARACAS-ARMC

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a video
encoder. For each coding block it predicts the template of up to eight bi-prediction merge
candidates, costs each prediction by SAD against the reconstructed template, sorts the
candidates by cost and refines the best one by a cross search. It is hardened flat on ASAP7 as
the level `maracas`, with eight 256x128 patch RAMs and two 128x64 template register files, on a
die of 340.20 x 97.20 um. Two grades are built from the same RTL on the same die, macro places,
pins, power grid and M8 feed points, so that a top can take either one: **1.06 GHz** (943 ps,
`make`) and **1.20 GHz** (833 ps, `make GRADE=1g20`).

| 1.06 GHz grade, release 2.0 (run r27) | 1.20 GHz grade, release 2.0 (run r28) |
|---|---|
| <img src="runs/layout.png" width="420" alt="Routed layout of the 1.06 GHz grade, release 2.0"> | <img src="runs/layout_1g20.png" width="420" alt="Routed layout of the 1.20 GHz grade, release 2.0"> |

## Targets and results

Release 2.0 is base-layer revision 2 of both grades, laid out anew on release 1.2's die, macro
places, pins, grid and feed points: `ID` `32'h4D41_0200`, HELD (`STATUS` bit 3) in the RTL, every
core reset of the four-cycle minimum reported in `STATUS`, every new register on the scan
chains, and a spare plan with more flops, OAI22 and AO22 at the ring and the snapshot registers
(doc/integration.rst, section Base-layer revision 2). Figures are sign-off's unless the row
names a project check; r27 and r28 are the recorded sign-off runs, r29 and r30 the clean
checkouts (runs/r27_r30_release_2_0.rst). Release 1.3's figures are in
runs/r21_r25_metal_revision_1.rst.

| Target (specification) | 1.06 GHz | 1.20 GHz |
|---|---|---|
| verdict of `make signoff` | SIGNOFF OPEN, 29 passed, `rtl` open (tool row) (r29) | SIGNOFF PASS, 30 passed (r30) |
| verdict of `make release` | SIGNOFF FAIL on `rtl` alone (r29) | SIGNOFF PASS, 30 passed (r30) |
| setup slack >= 0 at SS, `clk` 943 / 833 ps | +31.1 ps (r27) | +21.9 ps (r28) |
| hold slack >= 6 ps at FF inside the block | +15.0 ps (r27) | +12.5 ps (r28) |
| every pipeline stage positive (check-timing) | least S4 +37.1 ps (r27) | least S3 +26.5 ps (r28) |
| new registers' paths, setup / hold (make new-paths) | +261.4 / +18.5 ps (r27) | +199.0 / +17.9 ps (r28) |
| SLVT <= 35% of placed cells | 0% (r27) | 3.7% (r28) |
| candidate latency <= 20, interval 256 at 32x32 | 17, 256 (r27) | 17, 256 (r28) |
| IR drop <= 3% per rail, block share <= 2% | VDD 1.07%, VSS 1.04% (r27) | VDD 0.77%, VSS 0.93% (r28) |
| port registers near the mean clock arrival | 24.4 ps, limit 47.15 (r27) | 17.2 ps, limit 41.65 (r28) |
| die area goal <= 33,160 um2 | 33,067 um2 (r27) | 33,067 um2 (r28) |
| power at TT on the workload (estimate) | 78.1 mW (r27) | 86.0 mW (r28) |
| copies by placed timing (clone report) | 11 (r27) | 7 (r28) |
| spare cells, reach to every register <= 25 um | 412, 22.6 um (r27) | 412, 23.9 um (r28) |
| scan: chains, longest, registers off them | 24, 311, spares only (r27) | 24, 309, spares only (r28) |
| DRC on drawn windows, LVS, routing | 0 judged markers in 3 draws, 138 windows; pass (r27) | 0 judged markers in 2 draws, 108 windows; pass (r28) |
| coverage, mutants | 100% / 100%; 29 of 30, 20 of 20 (r29) | the same (r30) |
| hand-off models against the routed block | within 2.4 ps (r27) | within 4.8 ps (r28) |
| abstract against release 1.2's 1.06 GHz grade | equal (r27) | SLVT implant obstruction only (r28) |

## Releases

| Release | Commit | Runs | Verdict | Contains |
|---|---|---|---|---|
| 1.0 | 81aca01 | r07, r08 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row) | the 1.06 GHz grade, 56 copies |
| 1.1 | b8d2362 (build and sign-off files) | r10, r11, r12, r15 | 1.06 GHz: as 1.0; 1.20 GHz: SIGNOFF PASS | 1.0's layout and the 1.20 GHz grade |
| 1.2 | 285878a (build and sign-off files; later commits change documents, records and the DRC window count) | r17, r18, r19, r20 | 1.06 GHz: SIGNOFF PASS; 1.20 GHz: SIGNOFF OPEN, `rtl` open (tool row) | both grades with spare cells, the 1.06 GHz grade cloned by placed timing, models with each gate input timed alone |
| 1.3 | d4a6e21 (build and sign-off files; later commits change documents and records) | r21, r22, r23, r24, r25 | 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone | metal revision 1 of both grades: HELD and `ID` 4D41_0101 from spare cells, four masks |
| 2.0 | 9782104 (build and sign-off files; later commits change documents, records and a report script) | r26, r27, r28, r29, r30 | 1.06 GHz: SIGNOFF OPEN, `rtl` open (tool row), release bars FAIL on it alone; 1.20 GHz: SIGNOFF PASS, release bars PASS | base-layer revision 2 of both grades: HELD and the core reset report in the RTL, `ID` 4D41_0200, new registers on scan, 29 spare groups, release 1.2's pins |

GDS digests (sha256 of the routed GDS, which carries no time stamps from 1.1 on):

| Release | Grade | sha256 |
|---|---|---|
| 1.0, 1.1 | 1.06 GHz | c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1 (content digest for 1.0, rebuilt in r15) |
| 1.1 | 1.20 GHz | 0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100 (rebuilt in r15) |
| 1.2 | 1.06 GHz | 29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee |
| 1.2 | 1.20 GHz | cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0 |
| 1.3 | 1.06 GHz, revision 1 | 7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4 (rebuilt in r26) |
| 1.3 | 1.20 GHz, revision 1 | b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4 (rebuilt in r26) |
| 2.0 | 1.06 GHz | 5b66e526c3afb069343823a350100c57e49bd6ce421920f68abf07d50a3f5c61 |
| 2.0 | 1.20 GHz | dc76926736886100d9916af1b32a75f39699fb62df80da8b40c88f7620c81a09 |

## Closed and open

Closed in release 2.0: HELD in the RTL; every core reset of the four-cycle minimum reported in
`STATUS` at any phase, checked by the bench's short-reset run in both simulators at both periods
and by a ring-level testbench with two- and three-cycle synchronizer models (`make check-ring`);
every new register on a scan chain; the spare plan with two flops, OAI22 and AO22 at the ring and
at the snapshot registers; both grades laid out anew on release 1.2's die, macro places, pins,
grid and feed points, the 1.06 GHz abstract equal to release 1.2's. The design review of the
change (doc/design_review.rst, R2-01 to R2-07) found six faults that are fixed, and release 1.3's
MR-01 to MR-08 are closed or stand as documented there. The 1.20 GHz grade passes every check,
its `rtl` item included (r28 and r30), and its release bars. Release 1.3's two layouts were
rebuilt from d4a6e21 with their released digests (r26).

Open:
- The 1.06 GHz grade's `rtl` random runs differ at interpolator registers that its 11 copies
  feed (51 differences from cycle 255, r27, the same when the check ran again, r29). The copies
  are proved equal to the synthesized netlist by sign-off's equiv check; the item is a 'tool:'
  row in signoff/pending, so that grade reads SIGNOFF OPEN and its release bars fail on that
  item alone. The 1.20 GHz grade, whose 7 copies gave 60 such differences in release 1.2, passes
  the item on this layout.
- The 1.20 GHz grade now has the 1.06 GHz grade's pin places, as does release 1.2's 1.06 GHz
  grade; release 1.2's 1.20 GHz grade had places of its own, so a top built around that grade
  must take the new places (doc/integration.rst, section Base-layer revision 2).
- DRC runs on drawn windows only: three draws on the 1.06 GHz layout reached 138 of the die's
  350 windows and two on the 1.20 GHz layout 108 (runs/r27_r30_release_2_0.rst), fewer than
  release 1.2's ten draws.
- Power and IR drop are estimates: the macros' views are typical only.
- Mutants: one survivor of all modules, the template register file's write clock inverted,
  which no port of the block can see (tb/test_plan.rst); the control mutant that survived
  releases 1.2 and 1.3 is caught by the held run's one-snapshot check.
- `STATUS` bit 1 can read 1 for a single ring cycle after a short core reset, so software that
  must see every reset reads `STATUS` in every ring cycle (the interface, section Core reset in
  STATUS).
- The floorplan stage's check that the pin file places every port was seen to fail once, by
  hand, on a copy of the pin file without `tpl_valid` ("gives no place for the port
  tpl_valid"); it has no case in `make check-cases`.

## Building and checking

`make` rebuilds every result from the committed files; `GRADE=1g20` selects the 1.20 GHz grade
for every target (build/1g20/). A layout stage is redone when its inputs' content changes.

| Target | Result |
|---|---|
| `make synth`, `make place`, `make final` | synthesis; floorplan to placement; the routed layout, GDS, picture and hand-off views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make signoff` | the whole sign-off run, then the project's checks on its results (`RUN=` names the run) |
| `make release` | the sign-off run with its release bars |
| `make eco`, `make eco-signoff`, `make eco-release` | a metal revision of the grade on its routed layout, once eco/ holds its RTL patch and spare mappings (release 1.3's are in its commit); its sign-off and project checks; its release bars |
| `make new-paths` | setup and hold into and out of each register that release 2.0 adds, on sign-off's parasitics |
| `make check-ring` | the ring-level testbench of the core reset report, with two- and three-cycle synchronizer models |
| `make ci` | the test command: function checks (bench, mutants, coverage), the ring-level testbench, both grades through placement with their checks, the checks' bad inputs |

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
