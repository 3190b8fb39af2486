Releases
========

Every release of MARACAS-ARMC is a commit whose build and sign-off files rebuild its layouts, and
every grade of it is identified by the SHA-256 of its routed GDS.

The head builds releases 3.1 (``make``), 4.1 (``make OUTLINE=compact``) and 5.1 (``make
OUTLINE=low``), each also with ``GRADE=1g20``. Earlier releases are rebuilt from their release
commits, in a checkout of their own with an empty build folder. Releases 3.0, 4.0 and 5.0 come
from e8f6ba1 (``make``, ``make OUTLINE=compact`` and ``make OUTLINE=low``, runs r59 and r60).
Releases 2.0 and 2.1 come from
706e3b8 (``make pnr-gds`` for 2.0 and ``make eco`` for 2.1, each also with ``GRADE=1g20``, run
r45), release 1.3 from d4a6e21 and release 1.2 from 285878a.

Release list
------------

.. list-table::
   :header-rows: 1
   :widths: 6 16 10 30 38

   * - Release
     - Commit
     - Runs
     - Verdict
     - Contains
   * - 1.0
     - 81aca01
     - r07, r08
     - 1.06 GHz: SIGNOFF OPEN, ``rtl`` open (tool row)
     - the 1.06 GHz grade, 56 copies
   * - 1.1
     - b8d2362 (build and sign-off files)
     - r10, r11, r12, r15
     - 1.06 GHz: as 1.0; 1.20 GHz: SIGNOFF PASS
     - 1.0's layout and the 1.20 GHz grade
   * - 1.2
     - 285878a (build and sign-off files; later commits change documents, records and the DRC
       window count)
     - r17, r18, r19, r20
     - 1.06 GHz: SIGNOFF PASS; 1.20 GHz: SIGNOFF OPEN, ``rtl`` open (tool row)
     - both grades with spare cells, the 1.06 GHz grade cloned by placed timing, models with
       each gate input timed alone
   * - 1.3
     - d4a6e21 (build and sign-off files; later commits change documents and records)
     - r21, r22, r23, r24, r25
     - 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, ``rtl``
       open (tool row), release bars FAIL on it alone
     - metal revision 1 of both grades: HELD and ``ID`` 4D41_0101 from spare cells, four masks
   * - 2.0
     - 9782104 (build and sign-off files; later commits change documents, records and a report
       script)
     - r26, r27, r28, r29, r30
     - 1.06 GHz: SIGNOFF OPEN, ``rtl`` open (tool row), release bars FAIL on it alone;
       1.20 GHz: SIGNOFF PASS, release bars PASS
     - base-layer revision 2 of both grades: HELD and the core reset report in the RTL, ``ID``
       4D41_0200, new registers on scan, 29 spare groups, release 1.2's pins
   * - 2.1
     - 706e3b8 (build and sign-off files; later commits change documents, records and a project
       check)
     - r31, r32, r33, r34, r35, r36
     - 1.06 GHz rev1: SIGNOFF PASS, release bars PASS; 1.20 GHz rev1: SIGNOFF OPEN, ``rtl``
       open (tool row), release bars FAIL on it alone
     - metal revision 1 of base 2 in both grades: ``ERROR`` bit 7, a sticky core-reset flag,
       and ``ID`` 4D41_0201 from 12 spare cells, the flag's flop on chain 0, four masks
   * - 3.0
     - 33389c6 (build and sign-off files; later commits change documents and records)
     - r37 to r45
     - 1.06 GHz: SIGNOFF PASS, release bars PASS; 1.20 GHz: SIGNOFF PASS, release bars PASS
     - base-layer revision 3 of both grades: clock gates on the RAM clock pins and the
       interpolators' stages, 61.1 and 66.0 mW on the workload against 2.1's 78.1 and 86.0,
       ``ERROR`` bit 7 in the RTL, ``ID`` 4D41_0300
   * - 4.0
     - 8c5af90 (build and sign-off files; later commits change documents, records, CI and the
       DRC window count)
     - r46 to r53
     - 1.06 GHz compact: SIGNOFF PASS, release bars PASS; 1.20 GHz compact: SIGNOFF PASS,
       release bars PASS
     - the compact derivative: release 3.0's RTL and netlists on a die of 317.52 x 90.72 um
       (28,805.4 um2, 87.1% of 3.0's), release 3.0's pins in the same order on the same edges
       at new places, 37 spare groups, the 1.20 GHz grade with 130 hold buffers changed to LVT
       on its routed database
   * - 5.0
     - e8f6ba1 (build and sign-off files of d44e954 and the recorded rows; later commits change
       documents and records)
     - r54 to r60
     - 1.06 GHz low-profile: SIGNOFF PASS, release bars PASS; 1.20 GHz low-profile: SIGNOFF PASS, release bars PASS
     - the low-profile derivative: release 3.0's function with each patch bank in two 256x64
       macros (a clock gate each), on a 5:1 die of 399.60 x 79.92 um (31,936.0 um2), release
       3.0's pins in the same order on the same edges at new places, sinks of the clock tree
       clustered, port budgets corrected in the flow, 37 spare groups, the 1.20 GHz grade with 6
       hold buffers changed to LVT on its routed database
   * - 3.1
     - 73c6f03 (build and sign-off files; later commits change documents, records and the low-profile
       outline's tree)
     - r61, r62
     - 1.06 GHz: SIGNOFF PASS, release bars PASS; 1.20 GHz: SIGNOFF PASS, release bars PASS
     - release 3.0's die, pins and grid laid out anew from the RTL with the core reset report on two
       lines and the clear of ``ERROR`` bit 7 held off after an unread report, ``ID`` 4D41_0300,
       port budgets corrected and port buffers kept by the flow, the routed threshold change on
       every layout (none needed in this release)
   * - 4.1
     - 73c6f03 (as 3.1)
     - r63, r64
     - 1.06 GHz: SIGNOFF PASS, release bars PASS; 1.20 GHz: SIGNOFF PASS, release bars PASS
     - release 4.0's outline laid out anew from the same RTL, the 1.20 GHz grade with 118 hold
       buffers changed to LVT for setup and one to RVT for hold on its routed database
   * - 5.1
     - 7f3c029 (build and sign-off files; later commits change documents and records)
     - r65, r66, r67
     - 1.06 GHz: SIGNOFF PASS, release bars PASS; 1.20 GHz: SIGNOFF PASS, release bars PASS
     - release 5.0's outline laid out anew from the same RTL with the tree's sinks clustered in
       groups of up to 24 within 60 um

GDS digests
-----------

The routed GDS carries no time stamps from release 1.1 on. Release 1.0's figure is its content
digest, the SHA-256 of its records with the time stamps set to zero.

========  ==============================  ================================================================  =================================================
Release   Grade                           SHA-256                                                           Runs
========  ==============================  ================================================================  =================================================
1.0, 1.1  1.06 GHz                        c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1  content digest for 1.0, rebuilt in r15
1.1       1.20 GHz                        0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100  rebuilt in r15
1.2       1.06 GHz                        29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee
1.2       1.20 GHz                        cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0
1.3       1.06 GHz, revision 1            7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4  rebuilt in r26
1.3       1.20 GHz, revision 1            b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4  rebuilt in r26
2.0       1.06 GHz                        5b66e526c3afb069343823a350100c57e49bd6ce421920f68abf07d50a3f5c61  rebuilt in r31, r35 and r45
2.0       1.20 GHz                        dc76926736886100d9916af1b32a75f39699fb62df80da8b40c88f7620c81a09  rebuilt in r32, r36 and r45
2.1       1.06 GHz, revision 1 of base 2  e8ef07365c78893cb505eb918f1d4c11e0a69b91e3b13410fa938fb5c374789c  rebuilt in r45
2.1       1.20 GHz, revision 1 of base 2  df965d3d9af31eef8a26a9e5112979b06cc2c4a921c2d2382160c80358bc276a  rebuilt in r45
3.0       1.06 GHz                        089a306a0348fe0a7ae76ca52f1852f138a07dea7d68de6f37926a9415ffd063  rebuilt from 8c5af90 (r52) and e8f6ba1 (r59)
3.0       1.20 GHz                        aa1c4f5065b0e3b1684a4c04dd7a77c50131b8b18d6f4d70a8352507efb54406  rebuilt from 8c5af90 (r52) and e8f6ba1 (r59)
4.0       1.06 GHz, compact               89fee95aa6a46402b78562b57b4f38158009e7843e36cc0df0ab437b221d6059  r50, r52; rebuilt from e8f6ba1 (r59)
4.0       1.20 GHz, compact               cf6ac3feb368d1be4a47f460bf017b712a3b76a95e05f418ac2c39c4bc7cfe1f  r51, r53; rebuilt from e8f6ba1 (r59)
5.0       1.06 GHz, low-profile           1b7288bddc5869fa438bc9a7345c1fedfdf44e58aead73090abbdd90b80ed0a1  r57, r59
5.0       1.20 GHz, low-profile           cea12b561ff9ed577687209dcbdbdb393a877819631ca4eea3ac5828fde330e1  r58, r60
3.1       1.06 GHz                        14d351bb57cc7ae0d2365ffa48612dda6b320ef87bbf099680fab3a73a01eac2  r61
3.1       1.20 GHz                        06a5b8d1d4e03d298c66bdaea4d83e2c4a7a035a00c9f35f7276d9160bc5d309  r62
4.1       1.06 GHz, compact               a75e2fc30e35bde8b756f331e5a968f91cbc580bd3c0d2c9e80e83f49b0a4352  r63
4.1       1.20 GHz, compact               9404b6480c358c34254ea98c4b42e802bae793f511820b428a5d5a2df47bfde1  r64
5.1       1.06 GHz, low-profile           b84ea67116fcf5f33a077046ad579bafb13fb7de769784b9a787255247183f66  r66
5.1       1.20 GHz, low-profile           821d87f0b4e26987c095b3ebb57017be609271e6bd6d2d97e86f6c83af14ce81  r67
========  ==============================  ================================================================  =================================================

Releases 3.1, 4.1 and 5.1
-------------------------

Releases 3.1, 4.1 and 5.1 are releases 3.0, 4.0 and 5.0 laid out anew in both grades from RTL
whose register ring carries the core reset report on two lines and holds a clear of ``ERROR``
bit 7 off after a report that software has not read (the interface, sections Core reset in
STATUS and Core reset flag in ERROR). Each keeps its release's die, macro places, pins, power
grid and feed points. The flow corrects the port budgets on every outline, puts back a port
buffer that a repair takes out, and ends every layout with the routed threshold change, which
now also mends short hold (the specification, section Core reset report repair). ``ID`` still
reads ``32'h4D41_0300``.

Figures are sign-off's unless the row names a project check. r61 to r64, r66 and r67 are the
recorded whole sign-off runs with the project's checks, at commits 73c6f03 and 7f3c029 (record Releases 3.1,
4.1 and 5.1, runs r61 to r67). r65, the first low-profile 1.06 GHz layout, failed on port skew.

================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                            r61 3.1         r62 3.1         r63 4.1         r64 4.1         r66 5.1         r67 5.1
                                  1.06 GHz        1.20 GHz        1.06 GHz        1.20 GHz        1.06 GHz        1.20 GHz
================================  ==============  ==============  ==============  ==============  ==============  ==============
setup at SS, ps                   +23.0           +21.8           +32.1           +29.8           +45.2           +26.2
hold at FF, ps                    +14.4           +10.4           +15.9           +8.2            +10.2           +13.1
least pipeline stage, ps          S3 +39.4        S4 +27.3        S4 +32.1        S3 +48.9        S3 +45.2        S6 +29.8
RAM gate enable slack, ps         +125.5          +152.5          +106.8          +141.4          +188.2          +65.8
power on the workload, mW         60.84           66.90           61.30           66.91           78.97           86.75
IR drop VDD / VSS, %              0.71 / 0.97     0.87 / 0.98     0.87 / 0.95     1.06 / 1.20     1.43 / 1.31     1.16 / 1.07
SLVT, % of cells                  0.0             6.0             0.0             7.1             0.0             2.6
placed cells                      38,983          42,265          39,259          41,238          38,129          41,535
utilization, %                    56.9            58.3            65.8            66.8            59.3            60.6
scan flops                        7,240           7,232           7,241           7,239           7,239           7,239
chain 0, longest chain            132, 310        132, 310        132, 310        132, 311        132, 310        132, 310
register copies                   10              2               11              9               9               9
threshold changes, setup +        0 + 0           0 + 0           0 + 0           118 + 1         0 + 0           0 + 0
spare reach, um                   22.4            24.4            20.5            20.6            17.9            19.1
models against the block, ps      within 1.1      within 1.3      within 1.9      within 1.6      within 1.1      within 1.0
routed wire, um                   291,912         305,856         306,232         316,768         295,492         304,116
first global route overflow       16676           18517           22449           24570           9347            6441
overflow left, tracks             3               3               6               25              5               6
================================  ==============  ==============  ==============  ==============  ==============  ==============

Every run read SIGNOFF PASS, 29 passed, with ``record`` not applicable as the runs wrote their
rows. ``make release`` read SIGNOFF PASS, 30 passed, on 3.1 at 1.06 GHz, 3.1 at 1.20 GHz, 4.1 at 1.06 GHz, 4.1 at 1.20 GHz, 5.1 at 1.06 GHz and 5.1 at 1.20 GHz. Coverage was 100% in every run. The mutants were 29 of 30 on the base
and compact outlines, the survivor a RAM clock gate held open, which ``gate_enable_always.patch``
catches, and 30 of 30 on the low-profile outline, with 20 of 20 control mutants in every run.
The DRC deck ran one draw a layout (70 of 350 windows on the base die, 64 of 320 on the compact
and low-profile dies) with no judged marker, and no further seeds were drawn. No clean checkout
of these runs' commit was built.

Release 3.0
-----------

Release 3.0 is base-layer revision 3 of both grades. Its RTL has release 2.1's function,
``ERROR`` bit 7 included, ``ID`` ``32'h4D41_0300``, and clock gates on the ten RAMs' clock pins
and on the interpolators' two stages, and it is laid out anew on release 2.0's die, macro places,
pins, power grid and feed points. The RAMs' Liberty views charge each clock pin on every edge, so
the gates, which run a RAM's clock only in the cycles that access it, cut the block's power on the
workload by 22% and 23%. The Power document gives where the power goes and the plan, and the
integration notes (section Base-layer revision 3) the split by part.

Figures are sign-off's unless the row names a project check. r41 and r42 are the recorded
sign-off runs, r43 and r44 the clean checkout, r37 and r38 sign-off's power check on release
2.1's layouts, and r45 releases 2.0 and 2.1 rebuilt from release 2.1's commit (record Release
3.0, runs r37 to r45).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target (specification)
     - 1.06 GHz, 3.0
     - 1.20 GHz, 3.0
   * - verdict of ``make signoff``
     - SIGNOFF PASS, 30 passed (r43)
     - SIGNOFF PASS, 30 passed (r44)
   * - verdict of ``make release``
     - SIGNOFF PASS, 30 passed (r43)
     - SIGNOFF PASS, 30 passed (r44)
   * - power at TT on the workload, goal 85% of 2.1's (estimate)
     - 61.1 mW, goal 66.4; 2.1: 78.1 mW (r41; r37)
     - 66.0 mW, goal 73.0; 2.1: 86.0 mW (r42; r38)
   * - setup slack >= 0 at SS, ``clk`` 943 / 833 ps
     - +40.7 ps (r41)
     - +16.8 ps (r42)
   * - hold slack >= 6 ps at FF inside the block
     - +15.0 ps (r41)
     - +12.8 ps (r42)
   * - every pipeline stage positive (check-timing)
     - least S6 +40.7 ps (r41)
     - least S4 +16.8 ps (r42)
   * - RAM clock gates: enable slack, RAM input setup / hold (``make gate-timing``)
     - +191.6; +169.9 / +25.2 ps (r41)
     - +135.4; +123.3 / +15.8 ps (r42)
   * - latency <= 20 cycles, a block every 256
     - 17 cycles, 256 (r41)
     - 17 cycles, 256 (r42)
   * - SLVT <= 35% of placed cells
     - 0% (r41)
     - 5.0% (r42)
   * - IR drop <= 3% per rail, block share <= 2%
     - VDD 0.75%, VSS 0.65% (r41)
     - VDD 0.87%, VSS 0.86% (r42)
   * - full scan, every new flop and gate (``make check-scan``)
     - 7,227 scan flops, 24 chains, chain 0 124 (r41)
     - 7,227 scan flops, 24 chains, chain 0 124 (r42)
   * - spare plan, ring group whole
     - 29 groups, 412 cells, reach 22.8 um (r41)
     - 29 groups, 412 cells, reach 23.5 um (r42)
   * - lane-group copies from the layout's own placed timing
     - 10 (clone report of r41)
     - 10 (clone report of r42)
   * - abstract against release 2.1's
     - equal (r41)
     - equal (r42)
   * - DRC on drawn windows, LVS, routing
     - 0 judged markers in 10 draws, 199 of 350 windows; pass (r41 and seeds 2 to 10 on the
       layout rebuilt byte for byte, record Release 5.0)
     - 0 judged markers in 10 draws, 201 of 350 windows; pass (r42, seeds 2 to 10 likewise)
   * - coverage, mutants
     - 100% / 100%; 29 of 30, 20 of 20 (r41)
     - the same (r42)
   * - hand-off models against the routed block
     - within 2.2 ps (r41)
     - within 3.0 ps (r42)
   * - release 2.1 and 2.0 rebuilt from 706e3b8
     - digests equal (r45)
     - digests equal (r45)

The block's power on the workload fell from 78.1 to 61.1 mW at 943 ps and from 86.0 to 66.0 mW
at 833 ps, below the goals of 85% of release 2.1's, with the same function, pins and slot. Both
grades pass every sign-off check, their ``rtl`` items included, so no 'tool:' row stands for
release 3.0. The interpolators' first filters now load only on a valid group, after the cloned
``lane_phase`` registers, which fits the change, though the check's random runs cannot be
repeated to show it. The 'tool:' rows of releases 2.0 and 2.1 stay with their commits.

The bench checks every RAM clock gate in every run (``make check-offset``, with its bad inputs in
``make check-cases``). The design review of the change (R3-01 to R3-06) found one fault of the
bench, two of the build and three smaller ones, all fixed. Release 2.1's and 2.0's layouts
rebuild from release 2.1's commit with their released digests (r45).

Release 4.0
-----------

Release 4.0 is the compact derivative. Release 3.0's RTL and netlists, unchanged, are laid out
on a 3.5:1 die of 28,805.4 um2 (87.1% of release 3.0's), with release 3.0's macros at their x
places, the width taken from the strip east of list 1, and the pins in release 3.0's order on
the same edges. The specification (section Compact derivative), the design review (findings
R4-01 to R4-07) and the integration notes (section Compact derivative) give the outline and its
reasons. The spare plan places 37 groups within 22.5 um of every register, and the 1.20 GHz
grade's routed layout ends with a scripted change of 130 hold buffers to the LVT cell of the
same size.

r50 and r51 are the recorded sign-off runs at commit 80562c1's build files. r52 and r53 are a
fresh clone of 8c5af90 with an empty build folder, whose GDS equal r50's and r51's (record
Release 4.0, the compact derivative, runs r50 to r53). The first layouts, r46 to r49, are in the
record Compact derivative, first layouts. Release 3.0's figures are in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - 1.06 GHz, compact
     - 1.20 GHz, compact
   * - verdict of ``make signoff`` in the clean checkout
     - SIGNOFF PASS, 30 passed (r52)
     - SIGNOFF PASS, 30 passed (r53)
   * - verdict of ``make release`` in the clean checkout
     - SIGNOFF PASS, 30 passed, release bars (r52)
     - SIGNOFF PASS, 30 passed, release bars (r53)
   * - die area <= 29,760 um2 at 3.5:1
     - 28,805.4 um2, 317.52 x 90.72 um (r52)
     - the same (r53)
   * - power at TT on the workload, goal 66.4 / 73.0 mW (3.0)
     - 61.30 mW (61.11) (r50)
     - 67.27 mW (66.02) (r51)
   * - setup slack >= 0 at SS (3.0)
     - +16.7 ps (+40.7), template inputs (r50)
     - +14.5 ps (+16.8), template inputs (r51)
   * - hold slack >= 6 ps at FF (3.0)
     - +12.3 ps (+15.0) (r50)
     - +13.6 ps (+12.8) (r51)
   * - every pipeline stage positive (3.0)
     - least S4 +40.9 ps (S6 +40.7) (r50)
     - least S6 +31.6 ps (S4 +16.8) (r51)
   * - RAM clock gates: enable slack, RAM input setup / hold (3.0)
     - +172.9; +129.4 / +18.4 ps (+191.6; +169.9 / +25.2) (r50)
     - +111.8; +89.0 / +20.9 ps (+135.4; +123.3 / +15.8) (r51)
   * - latency <= 20 cycles, a block every 256
     - 17 cycles, 256 (r52)
     - 17 cycles, 256 (r53)
   * - SLVT <= 35% (3.0)
     - 0% (0%) (r50)
     - 4.8% (5.0%) (r51)
   * - IR drop <= 3% per rail, block share 2% (3.0)
     - VDD 0.89%, VSS 0.94% (0.75, 0.65%) (r50)
     - VDD 1.10%, VSS 1.10% (0.87, 0.86%) (r51)
   * - full scan (3.0)
     - 7,229 flops, 24 chains, chain 0 124, longest 310 (7,227) (r50)
     - 7,224 flops, 24 chains, chain 0 124, longest 310 (7,227) (r51)
   * - lane-group copies from this layout's placed timing (3.0)
     - 12 (10) (clone report of r50)
     - 7 (10) (clone report of r51)
   * - spare plan, ring group whole, reach no worse than 3.0's
     - 37 groups, 524 cells, 19.4 um (22.8) (r50)
     - 37 groups, 524 cells, 20.6 um (23.5) (r51)
   * - starting utilization, the specification's 52%
     - 60.1%, since the slot cannot hold 52% (31,284.9 um2 of core against 27,060.5)
     - 60.3%
   * - DRC on drawn windows, LVS, routing
     - 0 judged markers in 10 draws, 198 of 320 windows; LVS and routing pass (r50, seeds 2 to
       10)
     - 0 judged markers in 10 draws, 198 of 320 windows; LVS and routing pass (r51, seeds 2 to
       10)
   * - coverage, mutants
     - 100%; 29 of 30 (r50)
     - 100%; 29 of 30 (r51)
   * - hand-off models against the routed block
     - within 1.2 ps (r50)
     - within 5.0 ps, the check's limit (r51)
   * - project's gate-level runs on the routed netlist
     - held, registers, workload pass (``ee277ea9``)
     - held, registers, workload pass (``2b05a157``)
   * - LEF against release 3.0's
     - size and pin places differ, nothing else (r50)
     - the same (r51)
   * - release 3.0 rebuilt from 8c5af90 in the clean checkout
     - GDS 089a306a..., equal to the release list
     - GDS aa1c4f50..., equal to the release list

Release 3.0's RTL and netlists are laid out in both grades on the compact outline of 28,805.4 um2,
within the slot's 29,760 um2, with release 3.0's pins in the same order on the same edges. Both
grades pass sign-off and the release bars in a clean checkout (r52, r53), against every target of
release 3.0 and the derivative's power goals. The spare groups reach every register within 19.4 and
20.6 um, nearer than release 3.0's 22.8 and 23.5 um. The 1.20 GHz grade keeps +14.5 ps of setup
after the threshold change of 130 hold buffers on its routed database (+6.6 ps at the router before
it). Release 3.0's layouts rebuild from the head's files with their released digests in the same
clean checkout.

The project's Verilator gate-level runs failed on release 3.0's netlists because the kit's
state-element models let a flop that feeds a clock gate's enable update before the macro behind
the gate sampled it. The check now writes its own cell models with nonblocking state elements,
and the held, registers and workload runs pass on release 3.0's synthesized and routed netlists
of both grades and on release 4.0's routed netlists (testbench plan, section Gate-level runs).
The gate-level row names each routed netlist, from the layouts of r50 and r51, by the start of
its SHA-256.

CI runs its parts side by side. ``bash .ci/run`` on a fresh clone of ab41390 with an empty HOME,
with nothing else running on the machine, exited 0 in 688 s (11.5 minutes), against 3,016 s
before and the aim of 20 minutes.

Release 5.0
-----------

Release 5.0 is the low-profile derivative for a 5:1 slot of at most 33,160 um2, whose 81.4 um of
height cannot hold release 3.0's 84 um patch macros. Each patch bank is held in two 256x64 macros,
the low and the high half of its word, each with a clock gate of its own, selected by the build
(``rtl/maracas_patch_ram_low.sv``); the rest of the RTL is release 3.0's. The die is 399.60 x
79.92 um with the sixteen patch macros in one row along the north edge and the logic in the band
below. The specification (section Low-profile derivative), the design review (findings R5-01 to
R5-09) and the integration notes (section Low-profile derivative) give the outline and its
reasons.

r57 and r58 are the recorded sign-off runs at commit d44e954's build files, r59 and r60 the clean
checkout of e8f6ba1 (record Release 5.0, the low-profile derivative, runs r54 to r60). Release
3.0's figures are in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target (specification)
     - 1.06 GHz, low-profile
     - 1.20 GHz, low-profile
   * - verdict of ``make signoff`` and ``make release``
     - SIGNOFF PASS, 30 passed, in both (r59)
     - SIGNOFF PASS, 30 passed, in both (r60)
   * - die, starting utilization
     - 31,936.0 um2 (33,067.4), 54.5% against 52%
     - the same, 54.7%
   * - setup slack >= 0 at SS
     - +17.2 ps (+40.7), template inputs into the skid
     - +26.9 ps (+16.8)
   * - hold slack >= 6 ps at FF
     - +11.3 ps (+15.0)
     - +12.9 ps (+12.8)
   * - least pipeline stage (``make check-timing``)
     - S6 +47.4 ps (S6 +40.7)
     - S6 +26.9 ps (S4 +16.8)
   * - RAM clock gates (``make gate-timing``), 16 patch gates and 4 template gates
     - enable slack at least +150.6 ps (+191.6); RAM inputs: setup +149.4, hold +21.0 ps
     - at least +100.0 ps (+135.4); RAM inputs: setup +118.9, hold +12.9 ps
   * - SLVT <= 35% of placed cells
     - 0% (0%)
     - 3.0% (5.0%)
   * - IR drop <= 3% per rail, block share <= 2%
     - VDD 1.19%, VSS 1.13% (0.75%, 0.65%)
     - VDD 1.18%, VSS 1.09% (0.87%, 0.86%)
   * - power at TT on the workload (estimate; no goal)
     - 79.45 mW (61.11): macros 37.14 by their views and 27.00 fixed, registers 6.91, clock
       buffers and gates 2.69, logic 5.71
     - 86.78 mW (66.02): macros 41.56 and 27.00, registers 7.85, clock buffers and gates 2.87,
       logic 7.50
   * - placed cells, utilization
     - 39,842, 59.6% (38,599, 56.9%)
     - 41,360, 60.6% (39,355, 57.5%)
   * - lane-group copies
     - 18 of 6 registers (10)
     - 12 of 4 registers (10)
   * - full scan (``make check-scan``)
     - 7,235 flops, 24 chains, chain 0 124, longest 310
     - 7,229 flops, the same chains
   * - spares, ring group whole
     - 37 groups, 524 cells, farthest register 21.8 um (22.8)
     - the same, 18.8 um (23.5)
   * - hand-off models against the routed block
     - within 1.7 ps
     - within 1.3 ps
   * - coverage, mutants
     - 100% lines and branches, 30 of 30 and 20 of 20
     - the same
   * - DRC on drawn windows, LVS, routing
     - 0 judged markers in 10 draws, 187 of 320 windows (r57 and seeds 2 to 10); LVS and routing pass
     - 0 judged markers in 10 draws, 188 of 320 windows (r58 and seeds 2 to 10); LVS and routing pass
   * - gate-level runs (held, registers, workload) on the synthesized and routed netlists
     - pass on both netlists (synthesized; routed of r57)
     - pass on both netlists (synthesized; routed of r58)

The power rose by 18.3 and 20.8 mW over release 3.0's, all of it in the patch macros: the
256x64 macro's Liberty view charges 2.11 mW at the workload's clock duty, as the 256x128 macro's
does, and there are sixteen patch macro clocks in place of eight (runs/power_5_0.txt and
runs/power_5_0_1g20.txt).

CI adds the low-profile outline's 1.06 GHz grade through placement with its checks and its early
sign-off run. ``bash .ci/run`` on a fresh clone of 540f15f with an empty HOME, with nothing else
running, exited 0 in 641 s.
