r13 and r14: spare cells in both grades
=======================================

What was run
------------

Both grades were built with the spare cells of the specification, section Spare cells, from the
flow files of commit 89341d0: ``make pnr`` (r13, 1.06 GHz) and ``make pnr GRADE=1g20`` (r14,
1.20 GHz). Each routed layout was judged by two partial sign-off runs, ``--only
structure,lvs,equiv,placement`` and ``--only slack,electrical``, and its placed and routed DEF by
``make check-floorplan``. The layouts of commit 19a445d, without spares, were judged by ``--only
slack`` on copies of their layout folders (``-D layout=``) for the figures before. Rebuilding
both grades from the committed files gave the same routed DEFs, byte for byte.

First try
---------

The groups were first placed straight after the scan chains were stitched, from the registers'
places at global placement, where no register lay more than 22.1 um from a group. The floorplan
check then failed on the placed DEF of the 1.06 GHz grade::

    MISS register read_list[1].patch_read.oldest_row1[26]$_DFF_P_ lies 35.2 um from its nearest spare group (cover2), more than 25.0 um
    MISS register read_list[1].patch_read.oldest_row0[9]$_DFF_P_ lies 31.7 um from its nearest spare group (cover2), more than 25.0 um

Detailed placement had moved both registers east by 20 um, from (284.8, 9.2) to (304.5, 10.1)
um and from (281.1, 3.4) to (300.9, 6.9) um, out of the crowded band south of list 1's RAMs. The
layout without spares has them in the same places, so the move is the legalizer's and not the
spares'. The groups are now placed after the first detailed placement, aimed at the registers'
legal places, and a second detailed placement moves the cells under the groups. That moved
cells by at most 1.4 um (1.06 GHz) and 1.2 um (1.20 GHz).

Results
-------

==============================================  ======================  ======================
Figure                                          r13, 1.06 GHz           r14, 1.20 GHz
==============================================  ======================  ======================
spare groups and cells                          27 and 378              27 and 378
placed cells with spares, without               37,233, 36,855          37,743, 37,365
spares as a share of the cells without them     1.03%                   1.01%
greatest distance from a register to a group    22.5 um                 23.9 um
farthest register and its group                 list 1                  patch write 1
                                                ``oldest_row1[15]``,    skid ``held[8]``,
                                                cover3                  cover3
structure, equiv, placement, LVS                pass                    pass
registers proved by equiv                       7,206                   7,211
nets traced by LVS, open                        41,468, 0               43,449, 0
electrical (13 items)                           pass                    pass
utilization, routed                             56.7%                   57.6%
==============================================  ======================  ======================

Each grade's spares are 54 ``INVx1``, 54 ``NAND2x1``, 54 ``NOR2x1`` and 27 each of ``AOI21x1``,
``OAI21x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x2``, ``BUFx4``, ``SDFHx1`` and ``TIELOx1``, all RVT
(runs/spares.txt, runs/spares_1g20.txt). The structure check listed no spare, so sign-off needs no
``[[allow]]`` entry for them, and LVS found 0 cells that differ between the GDS and the database.

Sign-off slack in ``func``, setup at SS and hold at FF, in ps:

========  =====================  ==================  ====================  =================
Grade     Setup without spares   Setup with spares   Hold without spares   Hold with spares
========  =====================  ==================  ====================  =================
1.06 GHz  +11.8                  +43.6               +15.7                 +15.4
1.20 GHz  +18.3                  +21.9               +11.6                 +12.7
========  =====================  ==================  ====================  =================

With spares, the worst setup path of the 1.06 GHz grade runs from
``sad.lanes[2].lane_difference[10]`` to ``sad.total[12]``, and that of the 1.20 GHz grade from
``tpl_data[62]`` to the template skid's ``held[62]``.

Both grades still close, each with more setup slack than before. The 1.06 GHz layout of commit
19a445d, whose cloning follows placed timing, had its worst setup path on a template input
(``tpl_data[83]``, +11.8 ps), and the placement with spares moved that path out of the worst
ones, so the difference is placement noise and not a gain from the spares. The 1.20 GHz figures
without spares are those of run r10. The flow's own routed slack read +32.8 and +18.8 ps with
spares, against +19.5 and +8.2 ps without. Global routing ended with 1 and 14 gcell edges over
capacity (3 and 14 without), and detailed routing with 0 violations in both grades.

Project checks
--------------

``make check-floorplan`` passed on the placed and routed DEF of both grades, and ``make
check-cases`` saw the floorplan check and the spare list fail on their bad inputs. The scan shift
simulation passed on the 1.06 GHz grade's routed DEF, with the spare flops left out of the 24
chains, and so did the clone report on its parasitics. The stage table (``make check-timing`` on
each run's parasitics) failed twice on these layouts before it passed::

    MISS 27 endpoints match no pattern of scripts/stage_map.tsv, for example spare_cover10_sdfh_0/D, ...
    MISS setup at SS: worst stage S4 reads +27.0 ps, sign-off +21.9 ps, 5.1 ps apart (at most 5.0)

The stage map now puts the spare flops in a group of their own, and the table is compared with
sign-off by its worst group of any kind, because the 1.20 GHz grade's worst setup path at
sign-off now starts at a template input, outside the pipeline stages. Every stage is positive:
the least is S6 at +43.6 ps in the 1.06 GHz grade and S4 at +27.0 ps in the 1.20 GHz grade, and
each table's worst path equals sign-off's to 0.1 ps in setup and hold.

Not run
-------

The whole sign-off run was not started, so DRC, routing, antennas, power, IR drop, gate-level
simulation, crossings, clocks, rtl and the record were not judged on these layouts, and the
power of the 27 spare flops' clock pins was not measured. Of the project's own checks, the scan
shift and the clone report ran on the 1.06 GHz grade alone, and the hand-off models, abstract
pins, IR share and drop map were not run.
