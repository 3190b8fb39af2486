Compact derivative, first layouts (runs r46 to r48)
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
  from the same files at commit eb41709 (the floorplan stage's pin check changed, not its result).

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

Sign-off figures
----------------

===================================  ===============  ===============
Figure                               r46, 1.06 GHz    r47, 1.20 GHz
===================================  ===============  ===============
verdict                              FAIL on record    FAIL on slack
                                     alone, 29 passed  (stopped)
setup slack at SS, ps                +24.1            -6.7
hold slack at FF, ps                 +12.2            not reached
power at TT on the workload, mW      61.14 (3.0:      not reached
                                     61.11)
IR drop, worst rail                  0.99% (3.0:      not reached
                                     0.75%)
placed cells, utilization            37,937, 65.4%
mutants, coverage                    29 of 30 (the
                                     RAM gate held
                                     open), 100%
DRC                                  0 judged markers
                                     on 64 of 320
                                     windows
===================================  ===============  ===============

Verdicts
--------

::

    r46  1.06 GHz compact:   SIGNOFF FAIL maracas-compact (not signed off): 29 passed; failed:
                             record; not applicable: frozen, antenna, levels, faults
    r47  1.20 GHz compact:   stopped after slack: fail setup/func/SS: -0.006698 ns (at least 0),
                             tpl_data[82] to template_queue.skid.entry_slot[1].held[82]$_DFF_P_/D;
                             75 of 15748 endpoints miss, by 0.2017 ns in all

The abstract of r46's layout differs from release 3.0's in its size (317.52 x 90.72 um against
340.20 x 97.20 um), in the places of 534 north pins (new edge), 139 west pins (6.48 um south) and
137 east pins (the new edge, the ring pins 0.864 um south, the scan pins at the new bands), and in
the supply pins, whose M7 straps are 58 of each supply instead of 62 and 63; the 344 south pins,
every pin's name, direction and layer, and the obstructions' layers are as in release 3.0.

Not run yet: the 1.20 GHz grade's repair, its whole sign-off, both grades' release bars, further
DRC draws, a clean checkout.
