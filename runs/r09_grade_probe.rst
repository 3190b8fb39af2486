r09: release 1.0's netlist at 833 ps
====================================

What was run
------------

Release 1.0's synthesized netlist (28,222 cells, RVT and LVT, synthesized at 943 ps; the
commit of release 1.0, 81aca01) through the layout flow of that commit as far as the clock tree
and its timing repair, with the SDC's core clock at 833 ps (``MARACAS_GRADE=1g20``) and
nothing else changed: the same floorplan (340.20 x 97.20 um), cloning by lane-group membership
(56 copies), RVT and LVT only. Run on this machine on 2026-12-23 in a build folder of its own,
with ``make -o build/syn/maracas.v pnr-cts PNR_DIR=build/1g20/step1
PNR_NETLIST=build/syn/maracas.v`` and ``MARACAS_GRADE=1g20``. The stage table is
``scripts/placed_timing.py`` (commit bc06a9d) on the tree stage's DEF, propagated clocks,
placement parasitics with the clock wires on M5 as the flow estimates them. Nothing was routed,
so wires here are estimates; release 1.0's routed setup slack came out 5 to 20 ps better than
its placed estimate (runs r04 and r06).

What it showed
--------------

- Global placement, before any repair: worst setup slack -88.9 ps at SS
  (``sad.template_select[2]`` to ``sad.lanes[3].lane_difference[9]``), 55 failing endpoints,
  in S3, S4, S5 and S6, as scaling release 1.0's stage slack from 943 ps predicted.
- After the tree and the flow's timing repair: every stage positive. The flow read +8.2 ps, the
  stage table +18.0 ps at its worst stage (S3). Repair closed the 89 ps by threshold swaps and
  sizing alone: LVT went from 19.8% of placed cells (1.0's layout at the same stage) to 25.7%,
  with 35,466 placed cells against 34,644, and the cell area grew by 0.4%.
- Hold at FF after repair: every stage above 0 in the stage table.

Worst setup path of each stage after the tree, in ps (SS, ``func``): launch clock arrival + clock
to output + cells + wires = data arrival; the capture clock's early arrival; end check = period
+ capture - required, which is the setup or gate check and the 28 ps of uncertainty, less the
common-path credit.

=====  =====  ======  =====  ========  =====  =======  =====  ========================================================
Stage  Slack  Launch  Clk-Q  Cells/n   Wires  Capture  Check  Path
=====  =====  ======  =====  ========  =====  =======  =====  ========================================================
S0     47.5   315.1   94.4   586.1/16  2.8    250.6    37.8   sequencer.centre_x[4] to issue_offset_x1[2]
S1     101.8  313.4   85.4   542.2/16  7.3    257.2    40.1   sequencer.base_vector[21] to unreachable[3]
S2     72.8   287.8   86.1   561.2/10  42.1   248.9    32.0   patch_read align_select[5] to lane_row0, list 1
S3     18.0   294.6   113.3  627.2/19  2.8    250.6    27.7   patch_read lane_row1[62] to interp_lane[6] filtered1, list 0
S4     39.9   287.0   107.9  613.0/16  1.9    247.5    30.7   interp_lane[2] filtered0[3] to prediction[8], list 1
S5     52.3   309.4   142.7  530.6/13  17.1   253.4    34.3   sad.template_words[4].word_data[78] to lane_difference[9]
S6     37.4   293.8   83.0   642.9/17  2.1    253.9    27.7   sad.lanes[2].lane_difference[10] to sad.total[12]
S7     109.5  292.7   122.8  541.5/15  7.3    257.0    16.2   sad.total[0] to sad.cost[15]
S8     45.1   297.4   82.4   631.6/14  3.7    255.9    28.8   sad.cost[2] to sequencer.best_cost[6]
=====  =====  ======  =====  ========  =====  =======  =====  ========================================================

How the time goes
-----------------

- Cells take 530 to 660 ps of the 833 on every stage's worst path, in 13 to 20 cells, so the
  stages are logic-bound; wires take 2 to 43 ps at placement.
- Clock to output of the RVT scan flops takes 70 to 143 ps, the end check 16 to 65 ps.
- The launch clock arrives 35 to 60 ps after the capture clock's early arrival on every stage:
  the 5% derates on a tree of about 270 ps cost some 27 ps of that, and the rest is the tree's
  spread. No stage can lend time to another by skew without taking it from a neighbour that has
  under 50 ps itself (S3 to S6 and S8 all lie between +18 and +52 ps).

The plan taken from this
------------------------

- Synthesis at 833 ps, still RVT and LVT, so that the mapping itself sees the tighter clock.
- SLVT for timing repair only, after the tree (at the tree, at global route and after detailed
  route), so that it goes only to paths that still miss. Cells are the whole of the problem, so
  threshold swaps are the lever; the flops, clock gates and the LVT clock tree stay as in 1.0, so
  the tree's insertion and the RAMs' clock lead stay as tuned.
- Cloning decided from this grade's own slack at global placement (``clone_rule timing`` in
  ``flow/grade_1g20.tcl``).
- No useful skew: the table shows no stage with time to lend next to one that needs it.
- SLVT share expected well under the 35% cap: the swaps needed here were some 2,200 cells, 6% of
  the placed cells.
