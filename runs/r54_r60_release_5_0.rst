Release 5.0, the low-profile derivative (runs r54 to r60)
=========================================================

The derivative holds each patch bank in two 256x64 macros on a 5:1 die of 399.60 x 79.92 um
(the specification, section Low-profile derivative). Its first layouts, built after the plan's
review with eight lane groups, met timing at the router but not at sign-off: the 1.06 GHz grade
missed hold on the template inputs and the port registers' clock skew (r54). Both misses came
from the flow's clock tree and its view of the port budgets on the 400 um row, and commit
8943d3a mends both. The layout of that commit passed sign-off (r56), but its abstract put four
template pins inside the template RAMs' keep-out, so the west pins were moved again and both
grades were laid out and signed off once more (r57, r58).

- r54: ``make OUTLINE=low pnr`` at commit faec2f4, then ``signoff run signoff/maracas-low.toml
  -j 8 --record``, whose rows were not kept.
- r55: ``make GRADE=1g20 OUTLINE=low pnr`` at faec2f4 with the threshold change of release 4.0
  on its routed layout (committed in 8943d3a), then ``signoff run
  signoff/maracas-1g20-low.toml -j 4 --only slack``.
- Trial: the budget correction alone on the 1.06 GHz grade, in a scratch build folder, judged by
  ``--only slack``; then three clock tree settings on that trial's placement, judged by the
  tree stage's own reports.
- r56: the 1.06 GHz grade built at 8943d3a, ``signoff run signoff/maracas-low.toml -j 8
  --record`` (rows not kept), and the project's checks on it, where ``make check-lef`` failed.
- r57 and r58: each grade built at COMMIT57 in the working build folder, then ``signoff run
  CONFIG -j 8 --record`` and ``make signoff-checks RUN=r57`` (and ``RUN=r58``).
- r59 and r60: the clean checkout (below).

First layouts
-------------

The placer kept each list's interpolator lanes together: the ``lane_phase`` registers' loads
spread over 16 to 25 um (1.06 GHz) and 22 to 27 um (1.20 GHz), under the 40 um at which the new
rule clones whatever the slack. At 1.06 GHz no register met the slack rule either, so the grade
has no copies; at 1.20 GHz five registers got 15 copies. The trial global route at placement
left 1 and 2 tracks of overflow, its tightest spot at x = 102.6 to 107.2 um by list 0's bank 0
channels (121% and 119% of what detailed routing can fill), with 2.6% and 2.4% of the die above
100%. The routed wire length was 300,130 um (r54), against release 3.0's 291,450 um (r41), and
M6 carried 81,500 um of it (r56), most of it over the macro row.

r54 failed two checks:

::

    fail hold/func/FF: -0.014091 ns (at least 0), tpl_data[58] to
         template_queue.skid.entry_slot[0].held[58]$_DFF_P_/D; 19 of 15813 endpoints miss
    fail port_skew/func/SS/clk: 0.053238 ns (at most 0.04715),
         ring.snapshot_blocks[16]$_DFFE_PP_/CLK at 0.2404, mean 0.2936; 81 of 1812 port registers over

The router had read +14.4 ps of hold on the same layout. The port budgets count from the
register nearest the tree's mean arrival at every corner loaded, which the SDC picks when it is
read. The flow reads it right after opening the database, before any parasitics, with the slow,
fast and typical corners loaded. On the extracted layout that register (a spare flop) lay 35.1
ps after the fast corner's mean and 38.8 ps after the slow corner's, where sign-off, one corner
at a time on extracted wires, takes a register at the mean. The flow therefore saw every input
arrive 35 ps late at the fast corner, which hid the template inputs' hold miss. With the
distances added to the budgets, the flow's own timing on r54's routed database read -12.1 ps on
``tpl_data[58]`` against sign-off's -14.1 ps.

The port skew came from the tree itself. The tree builder left the registers' arrivals 126 ps
apart at the slow corner (268 to 394 ps), against 59 ps in release 3.0 (309 to 367 ps, r41), and
sign-off's clock skew read 106 ps against 63 ps. The earliest registers were the sequencer's, the
result unit's and the ring snapshot's near the centre and east, the latest the template skid's
behind its entry gates.

Fixes
-----

The flow's timing stages now add to each port budget of the core clock a second constraint,
shifted by the reference register's distance from the fast corner's mean (hold) or the slow
corner's (setup), on the side where the flow's view was the lighter one, once the wires are
estimated (``correct_port_budgets`` in ``flow/open.tcl``, for the low-profile outline only). On
the 1.06 GHz trial this alone gave +24.2 ps of setup and +3.9 ps of hold at sign-off, short of
the target of 6 ps, because the reference register still lay far from the means.

Three clock tree settings were then tried on the trial's placement:

==============================================  ============  ===============  =============
Tree setting                                    Registers at  Spread at slow,  Worst setup /
                                                slow, ps      ps               hold, ps
==============================================  ============  ===============  =============
release 3.0's                                   268 to 394    126              +0.1 / 12.0
levels balanced                                 268 to 394    126              +0.1 / 12.0
sinks clustered, 20 within 50 um                291 to 322    31               +21.5 / 5.9
both                                            291 to 322    31               +21.5 / 5.9
==============================================  ============  ===============  =============

Clustering was taken (``flow/outline_low.tcl``). With it the reference register lies within 2.5
ps (1.06 GHz) and 8.8 ps (1.20 GHz) of the means on the extracted layouts, so the correction is
small. The RAM clock pins, whose gates and buffers stand at the macros' clock pins at the top of
the row, 40 um above the band, reach their aim 29 to 166 ps late in the tree stage's report,
against up to 32 ps in release 3.0; sign-off's slack, the RAM input hold and ``make
gate-timing`` judge the result.

Layouts of record
-----------------

The second map of the west pins moved the template pins 1.08 um further south, which changed
the placement: the template logic sits differently, the 1.06 GHz grade's placed slack fell from
+47.1 to +17.4 ps and six ``lane_phase`` registers got copies by the slack rule.

Flow figures (the stages' own reports; setup at SS; overflow in tracks):

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 1.06 GHz    1.06 GHz    1.06 GHz    1.20 GHz    1.20 GHz
                                       r54         r56         r57         r55         r58
=====================================  ==========  ==========  ==========  ==========  ==========
placement, worst setup slack, ps       +47.1       +47.1       +17.4       -39.6       -28.5
trial global route, overflow left      1           1           2           2           2
lane-group copies                      0           0           18          15          12
registers' clock arrivals at slow, ps  268-394     291-322     308-369     n/a         271-310
clock tree, worst setup / hold, ps     +8.7/11.9   +21.5/5.9   +7.0/12.0   +5.0/11.7   +4.4/12.0
global route, first overflow           12,408      9,912       11,846      7,957       7,479
global route, overflow left            2           1           2           2           8
routed, worst setup / hold, ps         +31.8/14.4  +36.6/14.1  +27.5/12.0  +2.5/12.7   +7.8/12.7
after the threshold change, ps         n/a         n/a         n/a         +15.1/12.7  +15.3/13.8
buffers changed to LVT                 n/a         n/a         n/a         194         6
routed utilization                     60%         60%         60%         61%         61%
detailed-route violations              0           0           0           0           0
=====================================  ==========  ==========  ==========  ==========  ==========

From r56 on, the flow's figures after the tree are in sign-off's frame (the corrected budgets);
r54's and r55's are not. The trial global route's tightest spot lay by list 0's bank 0 and bank
1 channels (x = 102.6 to 110.6 um, 119% to 121%, 2.1% to 2.6% of the die above 100%), the
routing stage's global route left its overflow within the free tracks, and detailed routing
ended with no violation.

Sign-off figures
----------------

``make signoff-checks`` ran on r57 and r58 and passed every check.

======================================  ==================  ==================  ==================
Figure                                  1.06 GHz, r56       1.06 GHz, r57       1.20 GHz, r58
======================================  ==================  ==================  ==================
verdict                                 SIGNOFF PASS, 29    SIGNOFF PASS, 29    SIGNOFF PASS, 29
setup slack at SS, ps                   +44.4               +17.2               +26.9
hold slack at FF, ps                    +13.2               +11.3               +12.9
clock skew / port skew, ps              39.6 / 19.1         45.2 / 28.5         35.8 / 17.2
IR drop VDD / VSS                       0.94% / 0.96%       1.19% / 1.13%       1.18% / 1.09%
power at TT on the workload, mW         79.18               79.45               86.78
placed cells, utilization               39,459, 59.6%       39,842, 59.6%       41,360, 60.6%
wire length, um                         296,144             299,999             305,005
least pipeline stage                    n/a                 S6 +47.4            S6 +26.9
RAM gate enable slack, ps               n/a                 +150.6              +100.0
RAM input setup / hold, ps              n/a                 +149.4 / +21.0      +118.9 / +12.9
SLVT share                              0%                  0%                  3.0%
models against the block, ps            n/a                 1.7                 1.3
spares' farthest register, um           17.1                21.8                18.8
======================================  ==================  ==================  ==================

``make check-lef`` failed on r56's abstract, whose ``tpl_data[120]`` to ``tpl_data[123]`` lay at
43.16 to 43.36 um, above the template RAMs' keep-out edge at 43.08 um. The worst setup paths of
r57 run from the template inputs into the skid (``tpl_tag[2]``, +17.2 ps), those of r58 through
the SAD's total (S6).

The power rose from release 3.0's 61.11 mW (r41) to 79.45 mW, all of it in the macros' Liberty
power (19.01 to 37.14 mW, beside the fixed 27 mW). The 256x64 macro's view charges the same
internal energy on each clock edge as the 256x128 macro's, 2.11 mW at the workload's duty, and
the derivative has 16 patch macro clocks where release 3.0 had eight, each gated by the same
accesses, so the patch RAMs' share doubles. The limits file states no power goal for the
derivative.

Abstract against release 3.0's
------------------------------

A one-off comparison of build/low/views/maracas.lef with release 3.0's, read from both files (not
a project check): the size differs (399.60 x 79.92 against 340.20 x 97.20 um), all 1,154 signal
pins' rectangles differ, the M7 supply straps are 73 VDD and 74 VSS against 62 and 63, and all
1,156 pins keep their names, directions and layers; the obstruction layers are the same.

Function of the derivative
--------------------------

- ``make check-patch-split``: release 3.0's wrapper and the split one on the same random accesses,
  every address, back-to-back write then read: ``SPLIT PASS: 8593 words compared`` (Verilator),
  8483 in the four-state simulator. Bad splits in ``make check-cases``: the halves' write data
  swapped (15,797 mismatches, "both halves differ") and the high half's write enable tied off
  ("high half differs").
- ``signoff run CONFIG -j 4 --only design,bench,coverage,mutants`` on both grades' RTL: 12 of 12
  bench runs, 100% lines and branches, mutants 30 of 30 and 20 of 20.
- ``make OUTLINE=low equiv`` and ``make GRADE=1g20 OUTLINE=low equiv``: equivalent.
- ``make check-offset-low``: every bench run with the offset and clock gate checkers in both
  simulators, the gate summary over 20 clock pins in 24 of 24 logs.
- Gate-level runs (``make gate-bench-low``, held, registers and workload): GATE BENCH PASS on both
  synthesized netlists; GATE BENCH PASS on the routed netlists of r57 and r58 (tb/test_plan.rst).

DRC windows
-----------

Each sign-off run's DRC check runs the deck on 64 to 70 windows of the die, and ``--seed N``
draws others (``signoff run CONFIG -j 2 --only drc --seed N --out FOLDER``, beside the other
work). ``make drc-windows DRC_RUNS="..."`` counted the distinct windows.

Release 3.0's layouts, rebuilt byte for byte (their GDS digests equal the release list's):
r41's and r42's whole runs with seeds 2 to 5 and 2 to 4 from release 3.0's record, and seeds 6
to 10 and 5 to 10 drawn here. Every draw passed with no judged marker.

==========================  =================  =================
Draws                       1.06 GHz, windows  1.20 GHz, windows
==========================  =================  =================
whole run                   70                 70
and seeds 2 to 5            161                163
and seeds 2 to 10           199 of 350         201 of 350
==========================  =================  =================

The low-profile die is tiled into 320 windows of 9.99 x 9.99 um (40 columns, 8 rows). Over the
macro row a window holds mostly straps and macro pins that run over several tiles, where the
count first stopped (``no tile stands out``); each shape now counts once, shared among the tiles
it overlaps, when more than one tile holds nearly all of a window's shapes, and every whole run's
64 windows then fall on 64 distinct tiles. The new bad input ``bare`` (straps alone) still stops
the count, and release 3.0's counts are unchanged.

==========================  =================  =================
Draws                       1.06 GHz, windows  1.20 GHz, windows
==========================  =================  =================
whole run (r57, r58)        64                 64
and seeds 2 to 5            142                149
and seeds 2 to 7            167                171
and seeds 2 to 10           187 of 320         188 of 320
==========================  =================  =================

Every draw passed with no judged marker. The 1.20 GHz grade's seeds 8 and 9 were stopped (SIGSTOP)
during CI's measurement and then resumed, and its seed 10 ran at four threads on the idle machine.

Clean checkout
--------------

A fresh clone of e8f6ba1 beside the project's lock, with an empty build folder, ran ``make OUTLINE=low final`` and ``make GRADE=1g20 OUTLINE=low final``, then the sign-off runs one at a time: ``make OUTLINE=low signoff RUN=r58`` (the run name on the command line was a slip; the run is recorded here as r59, and the name in its generated reports is their only difference from r57's), ``make OUTLINE=low release``, ``make GRADE=1g20 OUTLINE=low signoff RUN=r60`` and ``make GRADE=1g20 OUTLINE=low release``, each release run beside the project's checks of the run before. Beside them it rebuilt releases 3.0 and 4.0 (``make pnr``, ``make GRADE=1g20 pnr``, ``make OUTLINE=compact pnr``, ``make GRADE=1g20 OUTLINE=compact pnr``).

- r59 ``make OUTLINE=low signoff``: SIGNOFF PASS maracas-low: 30 passed; not applicable: frozen, antenna, levels, faults. ``record`` passed against r57's rows, and the project's checks passed with reports equal to r57's apart from the run name. ``make OUTLINE=low release``: the same line.
- r60 ``make GRADE=1g20 OUTLINE=low signoff``: SIGNOFF PASS maracas-1g20-low: 30 passed; not applicable: frozen, antenna, levels, faults. ``record`` passed against r58's rows. The project's checks passed, their reports equal to r58's apart from the run name. ``make GRADE=1g20 OUTLINE=low release``: the same line, SIGNOFF PASS.
- GDS digests: releases 3.0 and 4.0 equal the release list; release 5.0's equal the working build's (document Releases).

CI alone
--------

``bash .ci/run`` on a fresh clone of 540f15f with an empty HOME, with the two DRC draws that were
running stopped (SIGSTOP) for the whole time and nothing else running, exited 0 in 641 s (10.7
minutes; release 4.0's measurement was 688 s). CI now also synthesizes and places the
low-profile outline's 1.06 GHz grade with its checks (72 s) and its early sign-off run (344 s),
beside the other parts. A run of ``make ci`` at ``CI_CORES=4`` beside the clean checkout had
passed in 3,349 s.
