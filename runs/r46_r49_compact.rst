Compact derivative, first layouts (runs r46 to r49)
===================================================

The compact derivative lays out release 3.0's netlists (synthesis of the head, sha256 beginning
``5d56e741`` and ``c483da7a``, equal to release 3.0's) on the compact outline (the specification,
section Compact derivative), with ``make OUTLINE=compact`` and ``make OUTLINE=compact GRADE=1g20``
at 8 threads from the flow of commit d0c7edc. The floorplan came out as planned in both grades:
die 317.52 x 90.72 um (28,805.4 um2), core 313.20 x 86.40 um, 60.1% at the start, every macro at
release 3.0's x place and 6.48 um further south.

- r46: ``make OUTLINE=compact signoff RUN=r46``, the whole sign-off run of the 1.06 GHz grade
  without ``--record``. Every check passed but ``record``, which needs a row of runs/signoff.csv
  that only a run with ``--record`` writes.
- r47: ``signoff run signoff/maracas-1g20-compact.toml -j 8 --record`` on the 1.20 GHz grade. The
  slack check failed setup at SS by 6.7 ps, from ``tpl_data[82]`` to the template skid's
  ``entry_slot[1].held[82]`` (75 endpoints, 0.20 ns in all, every one a template input into the
  skid); the run was stopped there, before its later checks, so it wrote no row.
- r48: ``signoff run signoff/maracas-compact.toml -j 8 --record`` on the 1.06 GHz grade, rebuilt
  from the same files at commit eb41709 (the floorplan stage's pin check changed, not its result):
  SIGNOFF PASS with every figure equal to r46's.
- r49: ``signoff run signoff/maracas-1g20-compact.toml -j 8 --record`` on the 1.20 GHz grade after
  the scripted threshold change (commit a2593b3, stages 6_eco_list and 6_eco), then ``make
  OUTLINE=compact GRADE=1g20 signoff-checks RUN=r49``: SIGNOFF PASS.
- DRC draws: ``signoff run signoff/maracas-compact.toml -j 3 --only drc --seed 2`` and ``--seed 3``
  beside r49, on the 1.06 GHz grade's layout.

The layouts of release 3.0 were rebuilt from the head's files in the same build folder (``make
pnr`` and ``make GRADE=1g20 pnr``): their GDS digests equal release 3.0's (``089a306a...`` and
``aa1c4f50...``). This was not a clean checkout.

First layouts against release 3.0
---------------------------------

Flow figures (the stages' own reports; setup at SS, overflow of the global router in tracks):

=====================================  ==========  ==========  ==========  ==========
Figure                                 1.06 GHz    1.06 GHz    1.20 GHz    1.20 GHz
                                       3.0         compact     3.0         compact
=====================================  ==========  ==========  ==========  ==========
placement, worst setup slack, ps       -0.9        -19.5       -37.3       -104.2
trial global route, overflow left      1           8           8           1
die share above the router's reach     3.3%        5.9%        2.7%        5.9%
clock tree, worst setup / hold, ps     +10.2/12.0  +23.4/12.0  +0.9/12.0   -8.3/1.2
global route, first overflow           203         353         224         479
global route, overflow left            8           4           2           4
routed, worst setup / hold, ps         +31.3/15.4  +17.3/15.9  +13.1/13.2  +0.5/12.3
routed utilization                     57%         65%         58%         66%
detailed-route violations              0           0           0           0
lane-group copies                      10          12          10          7
=====================================  ==========  ==========  ==========  ==========

The tightest spot of each trial global route lies over list 1's RAM 1 near its read-data pins
(238 to 247 um, y = 15 to 25 um), where the review expected the crossings that release 3.0 had
routed through the band below the RAMs. The router resolved it in both grades. At placement the
1.20 GHz grade's worst paths run from ``tpl_valid`` into the template skid's count (-104.2 ps
before repair) and from the lanes' ``lane_phase`` registers to the predictions; after the clock
tree only template inputs into the skid fail (-8.3 ps), and at sign-off they still miss.

The placer moved the SAD tree west (its median cell from x = 136 to 60 um in the 1.20 GHz grade)
and packed the lists' channels, which held 50% of cells in release 3.0, nearly full; the west
region under the template RAMs stayed almost empty in both.

The threshold change
--------------------

The 1.20 GHz grade's template inputs run from the west pins through five RVT hold buffers into
the template skid's entry registers, whose clock arrives 27 ps ahead of the port budgets'
reference, and the router's extracted timing read them 7 ps better than sign-off. The stage
``6_eco_list`` extracts the routed layout and, on every path with less than 15 ps of setup slack,
changes one RVT hold buffer a round to the LVT cell of the same size, keeping it only if the
path's hold slack stays at 12 ps or more; ``6_eco`` applies the list to the routed database.
Three rounds changed 228 buffers (``reports/6_eco_swaps.txt``); the router's worst setup went
from +0.5 to +6.7 ps with hold at +12.3 ps. ``make interface-slack`` on r47's parasitics, whose
wires the change keeps, then read the template inputs at +2.8 ps of setup and +19.9 ps of hold.

Sign-off figures
----------------

===================================  ================  ================
Figure                               1.06 GHz (r48)    1.20 GHz (r49)
===================================  ================  ================
verdict                              SIGNOFF PASS, 29  SIGNOFF PASS, 29
                                     passed            passed
setup slack at SS, ps                +24.1 (3.0:       +2.8 (3.0:
                                     +40.7)            +16.8)
hold slack at FF, ps                 +12.2 (+15.0)     +12.0 (+12.8)
power at TT on the workload, mW      61.14 (61.11)     66.62 (66.02)
IR drop, worst rail                  0.99% (0.75%)     1.26% (0.87%)
placed cells, utilization            37,937, 65.4%     39,882, 66.3%
mutants, coverage                    29 of 30, 100%    29 of 30, 100%
DRC                                  0 judged markers  0 judged markers
                                     on 64 of 320      on 64 of 320
                                     windows, and 0    windows
                                     in seeds 2 and 3
===================================  ================  ================

The mutant survivor is release 3.0's: a patch RAM gate's enable stuck at 1, which the bound gate
check catches outside sign-off's bench (tb/test_plan.rst).

Project checks of the 1.06 GHz grade (``make signoff-checks RUN=r46``): every check passed; least
stage S4 +24.1 ps; RAM gate enable slack at least +165.0 ps, RAM input setup at least +133.3 ps
and hold at least +19.6 ps; SLVT 0%; 7,229 scan flops, chain 0 124, longest chain 310; 12
lane-group copies; spare groups 29, farthest register 24.1 um; models within 2.1 ps of the
routed block.

Project checks of the 1.20 GHz grade (``make OUTLINE=compact GRADE=1g20 signoff-checks RUN=r49``):
every check passed; least stage S4 +12.6 ps; RAM gate enable slack at least +120.6 ps, RAM input
setup at least +118.6 ps and hold at least +19.0 ps; SLVT 5.0%; 7,224 scan flops, chain 0 124,
longest chain 310; 7 lane-group copies; spare groups 29, farthest register 24.9 um; IR drop VDD
1.258%, VSS 1.259%; models within 3.4 ps of the routed block.

Verdicts
--------

::

    r46  1.06 GHz compact:   SIGNOFF FAIL maracas-compact (not signed off): 29 passed; failed:
                             record; not applicable: frozen, antenna, levels, faults
    r47  1.20 GHz compact:   stopped after slack: fail setup/func/SS: -0.006698 ns (at least 0),
                             tpl_data[82] to template_queue.skid.entry_slot[1].held[82]$_DFF_P_/D;
                             75 of 15748 endpoints miss, by 0.2017 ns in all
    r48  1.06 GHz compact:   SIGNOFF PASS maracas-compact: 29 passed; not applicable: frozen,
                             antenna, levels, faults, record
    r49  1.20 GHz compact:   SIGNOFF PASS maracas-1g20-compact: 29 passed; not applicable:
                             frozen, antenna, levels, faults, record

The abstract of r46's layout differs from release 3.0's in its size (317.52 x 90.72 um against
340.20 x 97.20 um), in the places of 534 north pins (new edge), 139 west pins (6.48 um south) and
137 east pins (the new edge, the ring pins 0.864 um south, the scan pins at the new bands), and in
the supply pins, whose M7 straps are 58 of each supply instead of 62 and 63; the 344 south pins,
every pin's name, direction and layer, and the obstructions' layers are as in release 3.0.

Not run yet: both grades' release bars, runs with the ``record`` item against the rows of r48 and
r49, DRC draws up to ten a grade (three on the 1.06 GHz grade, one on the 1.20 GHz grade so far),
the project's gate-level runs on the compact netlists, a clean checkout with build/ empty, and
CI's time alone.
