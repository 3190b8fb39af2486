Release 4.0, the compact derivative (runs r50 to r53)
=====================================================

The first layouts of the derivative (runs r46 to r49) met every target but one: the farthest
register lay 24.1 um (1.06 GHz) and 24.9 um (1.20 GHz) from its nearest spare group, farther than
release 3.0's 22.8 and 23.5 um. Commit 80562c1 places the further spare groups within 22.5 um
of every register and allows 31 of them in place of 23 (``flow/outline_compact.tcl``), which
changes the placement of both grades, so both were laid out and signed off again.

- Spare plan, judged at placement in a scratch build folder, both grades side by side (the
  greatest distance before the last legalization, 1.06 GHz / 1.20 GHz): 24 further groups at
  25 um, 24.0 / 24.3 um; 23 at 22.5 um, 23.9 / 25.1 um; 25 at 22.5 um, 23.2 / 24.6 um; 25 at
  21.5 um, 23.9 / 24.3 um; 28 at 22.5 um, 22.5 / 22.8 um; 28 at 24 um, 21.8 / 22.8 um; 31 at
  22.5 um, 19.4 / 20.6 um. The greedy placement of further groups is not monotonic in their
  number, and only the last setting leaves margin in both grades; it was routed in the scratch
  folder and then in the working build, with the same GDS digest.
- r50: ``signoff run signoff/maracas-compact.toml -j 8 --record`` on the 1.06 GHz grade built at
  80562c1 in the working build folder, then ``make OUTLINE=compact signoff-checks RUN=r50``.
- r51: ``signoff run signoff/maracas-1g20-compact.toml -j 8 --record`` on the 1.20 GHz grade,
  then ``make OUTLINE=compact GRADE=1g20 signoff-checks RUN=r51``, while r50's checks ran.
- r52 and r53: a fresh clone of commit 8c5af90 (r50's and r51's rows in runs/signoff.csv) beside
  the project's lock, with an empty build folder, ran ``make OUTLINE=compact final``, ``make
  GRADE=1g20 OUTLINE=compact final``, ``make OUTLINE=compact signoff RUN=r52``, ``make GRADE=1g20
  OUTLINE=compact signoff RUN=r53``, ``make OUTLINE=compact release`` and ``make GRADE=1g20
  OUTLINE=compact release``, the sign-off runs one after the other and the project's checks of
  one grade beside the next run, then ``make pnr`` and ``make GRADE=1g20 pnr`` for release 3.0.
- DRC draws: ``signoff run CONFIG -j 2 --only drc --seed N`` for seeds 2 to 10 of each grade, on
  the working build's layouts, whose GDS equal the clean checkout's.

Layouts before and after
------------------------

Flow figures (the stages' own reports; setup at SS; overflow in tracks):

=====================================  ==========  ==========  ==========  ==========
Figure                                 1.06 GHz    1.06 GHz    1.20 GHz    1.20 GHz
                                       r46/r48     r50         r47/r49     r51
=====================================  ==========  ==========  ==========  ==========
spare groups, cells                    29, 412     37, 524     29, 412     37, 524
farthest register from a group, um     24.1        19.4        24.9        20.6
placement, worst setup slack, ps       -19.5       -19.5       -104.2      -104.2
trial global route, overflow left      8           1           1           2
clock tree, worst setup / hold, ps     +23.4/12.0  +2.4/12.0   -8.3/1.2    -1.0/3.2
global route, overflow left            4           16          4           1
routed, worst setup / hold, ps         +17.3/15.9  +14.1/12.1  +0.5/12.3   +6.6/12.1
after the threshold change, ps         n/a         n/a         +6.7/12.3   +15.0/12.1
buffers changed to LVT                 n/a         n/a         228         130
routed utilization                     65%         66%         66%         67%
detailed-route violations              0           0           0           0
=====================================  ==========  ==========  ==========  ==========

The placement stage's worst setup slack, read after the spare groups are placed, did not change
in either grade. The trial global route's tightest spot moved to list 0's second RAM in the 1.06 GHz grade (73 um,
y = 18 to 21 um) and stayed over list 1's RAM 1 in the 1.20 GHz grade; the routing stage's global
route left 16 and 1 tracks above the adjusted capacity, all within the free tracks, and detailed
routing ended with no violation. In the 1.20 GHz grade the template inputs into the skid remain
the worst paths, and the threshold change found 130 buffers on them.

Sign-off figures
----------------

Release 3.0's figures (r41, r42) are in parentheses.

===================================  ======================  ======================
Figure                               1.06 GHz (r50)          1.20 GHz (r51)
===================================  ======================  ======================
verdict                              SIGNOFF PASS, 29        SIGNOFF PASS, 29
                                     passed                  passed
die area, um2                        28,805.4 (33,067.4)     28,805.4 (33,067.4)
setup slack at SS, ps                +16.7 (+40.7)           +14.5 (+16.8)
hold slack at FF, ps                 +12.3 (+15.0)           +13.6 (+12.8)
power at TT on the workload, mW      61.30 (61.11)           67.27 (66.02)
IR drop, VDD / VSS                   0.89% / 0.94%           1.10% / 1.10%
                                     (0.75% / 0.65%)         (0.87% / 0.86%)
placed cells, utilization            39,492, 65.8%           41,932, 67.0%
mutants, coverage                    29 of 30, 100%          29 of 30, 100%
DRC, whole run's draw                0 judged markers        0 judged markers
===================================  ======================  ======================

Project checks of the 1.06 GHz grade (``make OUTLINE=compact signoff-checks RUN=r50``): every
check passed; least pipeline stage S4 +40.9 ps, least group the template queue +16.7 ps; RAM gate
enable slack at least +172.9 ps, RAM input setup at least +129.4 ps and hold at least +18.4 ps;
SLVT 0%; 7,229 scan flops, chain 0 124, longest chain 310; 12 lane-group copies; 37 spare
groups, farthest register 19.4 um; models within 1.2 ps of the routed block.

Project checks of the 1.20 GHz grade (``make OUTLINE=compact GRADE=1g20 signoff-checks RUN=r51``):
every check passed; least pipeline stage S6 +31.6 ps, least group the template queue +14.5 ps;
RAM gate enable slack at least +111.8 ps, RAM input setup at least +89.0 ps and hold at least
+20.9 ps; SLVT 4.8%; 7,224 scan flops, chain 0 124, longest chain 310; 7 lane-group copies; 37
spare groups, farthest register 20.5 um; models within 5.0 ps of the routed block, at the
check's limit of 5.0 ps (``tpl_tag[7]``, setup at SS).

The clean checkout
------------------

The clean checkout built both grades from synthesis on (the synthesized netlists' sha256 begin
``5d56e741`` and ``c483da7a``, release 3.0's), and its routed GDS equal those of r50 and r51 in
content. Its sign-off figures equal r50's and r51's, and so do the project's checks, whose
reports differ from the committed ones only in the run's name. ``record`` passed in r52 and r53
against the rows of r50 and r51. The release bars passed in both grades. ``make pnr`` and ``make
GRADE=1g20 pnr`` then rebuilt release 3.0's layouts in the same checkout with the released
digests.

Hand-off views of each grade, in ``build/compact/views`` and ``build/1g20/compact/views``: the
netlist, the parasitics and a Liberty model for SS, TT and FF (each corner's model written in a
session of its own and checked against the routed block by ``make check-model``), the abstract,
the constraints of both modes and the GDS.

Verdicts
--------

::

    r50  1.06 GHz compact, --record:  SIGNOFF PASS maracas-compact: 29 passed; not applicable:
                                      frozen, antenna, levels, faults, record
    r51  1.20 GHz compact, --record:  SIGNOFF PASS maracas-1g20-compact: 29 passed; not
                                      applicable: frozen, antenna, levels, faults, record
    r52  1.06 GHz compact, make signoff:
                                      SIGNOFF PASS maracas-compact: 30 passed; not applicable:
                                      frozen, antenna, levels, faults
    r52  1.06 GHz compact, make release:
                                      SIGNOFF PASS maracas-compact: 30 passed; not applicable:
                                      frozen, antenna, levels, faults
    r53  1.20 GHz compact, make signoff:
                                      SIGNOFF PASS maracas-1g20-compact: 30 passed; not
                                      applicable: frozen, antenna, levels, faults
    r53  1.20 GHz compact, make release:
                                      SIGNOFF PASS maracas-1g20-compact: 30 passed; not
                                      applicable: frozen, antenna, levels, faults

GDS digests (content sha256, ``scripts/gds_digest.py``):

::

    release 4.0, 1.06 GHz compact (r50, r52):  89fee95aa6a46402b78562b57b4f38158009e7843e36cc0df0ab437b221d6059
    release 4.0, 1.20 GHz compact (r51, r53):  cf6ac3feb368d1be4a47f460bf017b712a3b76a95e05f418ac2c39c4bc7cfe1f
    release 3.0, 1.06 GHz, rebuilt at 8c5af90: 089a306a0348fe0a7ae76ca52f1852f138a07dea7d68de6f37926a9415ffd063
    release 3.0, 1.20 GHz, rebuilt at 8c5af90: aa1c4f5065b0e3b1684a4c04dd7a77c50131b8b18d6f4d70a8352507efb54406

The abstract
------------

The abstracts of r50 and r51 were compared with release 3.0's by reading both LEF files' size,
pins and obstruction layers (a one-off comparison, not a project check). They differ in the size
(317.52 x 90.72 um against 340.20 x 97.20 um), in the rectangles of 810 signal pins (534 north,
139 west and 137 east) and in the supply pins' M7 straps (58 of each supply against 62 VDD and
63 VSS). All 1,156 pins keep their names, directions and layers, the 344 south pins keep their
places, and the obstructions lie on the same layers. ``make check-lef`` (``ABSTRACT PINS PASS``)
found every pin on its edge, layer and place and nothing on M8, M9, V7 or V8.

DRC draws
---------

Each sign-off run's DRC check runs the deck on 64 of the die's 320 windows; ``--seed N`` draws
others. ``make drc-windows`` placed every window file of the whole runs r50 and r51 and of seeds
2 to 10 on the die's 32 x 10 windows (9.92 x 9.07 um; at least 90.5% of each file's shapes on its
window):

=====================  ==============  ==============
Draws                  1.06 GHz        1.20 GHz
=====================  ==============  ==============
whole run (r50, r51)   64              64
and seeds 2 to 5       160             162
and seeds 2 to 10      198             198
judged markers, each   0               0
=====================  ==============  ==============

The same seed draws nearly the same windows in both grades, so ten draws reach 198 windows, and
the last two added four each. 122 windows of each grade were never drawn.

Gate-level runs
---------------

``make OUTLINE=compact gate-bench GATE_TESTS=held,registers,workload`` and the same with
``GRADE=1g20`` ran the held, registers and workload runs in Verilator on the routed netlists of
r50 and r51 with the check's cell models: all six passed (tb/test_plan.rst, section Gate-level
runs).
The held run with the kit's cell models, by the check's earlier version, failed on both routed
netlists with 67 mismatches from block 0 (bench cycle 836 at 943 ps, 883 at 833 ps), as it does on
release 3.0's routed netlists.
