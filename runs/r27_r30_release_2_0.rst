Release 2.0 (runs r27 to r30)
=============================

Release 2.0 is base-layer revision 2 of both grades: the register ring's RTL with HELD, the core
reset report and ``ID`` ``32'h4D41_0200``, the spare plan with 29 groups, and both grades laid out
anew on release 1.2's die, macro places, pin places, grid and feed points (the specification,
section Base-layer revision 2).

- r27 and r28: ``make final`` and ``make final GRADE=1g20`` on the files of commit 8f8a259, whose
  RTL, flow, constraints and settings are those of 9782104, then ``signoff run CONFIG -j 8
  --record`` on each, one after the other (644 s and 770 s), and ``make signoff-checks RUN=r27``
  and ``RUN=r28``. The figures and reports were committed in 9782104.
- r29 and r30: a fresh clone of commit 9782104 beside the project's lock, with an empty build
  folder, ran ``make signoff RUN=r29`` and ``make release``, then ``make signoff GRADE=1g20
  RUN=r30`` and ``make release GRADE=1g20``, one after the other, on 8 cores.

Verdicts
--------

::

    r27  1.06 GHz, --record:      SIGNOFF FAIL maracas (not signed off): 28 passed; failed: rtl;
                                  not applicable: frozen, antenna, levels, faults, record
    r28  1.20 GHz, --record:      SIGNOFF PASS maracas-1g20: 29 passed; not applicable: frozen,
                                  antenna, levels, faults, record

    r29  1.06 GHz, make signoff:  SIGNOFF OPEN maracas (not signed off): 29 passed; open: rtl; not
                                  applicable: frozen, antenna, levels, faults
    r29  1.06 GHz, make release:  SIGNOFF FAIL maracas (not signed off): 29 passed; failed: rtl; not
                                  applicable: frozen, antenna, levels, faults
    r30  1.20 GHz, make signoff:  SIGNOFF PASS maracas-1g20: 30 passed; not applicable: frozen,
                                  antenna, levels, faults
    r30  1.20 GHz, make release:  SIGNOFF PASS maracas-1g20: 30 passed; not applicable: frozen,
                                  antenna, levels, faults

r27 ran before the 1.06 GHz grade had a pending row for ``rtl``. Its ``rtl`` check failed in the
random runs alone::

    FAIL  rtl          6 of 7 items passed, 605 s
            fail random: 51 differences from the RTL in 64 random runs of 20000 cycles:
            read_list[1].interp_lane[4].interp.filtered0[0] in cycle 255, ... and 46 more

The check's folder holds its proof files and the list of points that rest on the random runs,
but no random run to repeat, so the check alone was run again on the same layout (``signoff run
signoff/maracas.toml -j 4 --only rtl``): the same 51 differences, first in cycle 255 at
``filtered0`` of lane 4 of list 1, with lanes 4 to 7 of list 1 fed by the copies of five of that
list's ``lane_phase`` registers. The grade's 11 copies follow its clone rule on its own placed
timing (runs/clone_report.txt). The 1.20 GHz grade's layout, with 7 copies, passed the item in
r28 and r30, where release 1.2's 1.20 GHz layout with 7 copies had failed it with 60 differences,
so the outcome follows the layout around the copies. The copies stay and no reset was added; the
item stands in signoff/pending as a 'tool:' row for ``maracas``, and the 1.20 GHz grade's row of
releases 1.2 and 1.3 is removed.

Closure on the way
------------------

The first layouts of the revised RTL (commit 9b1e4c3, pins placed anew) read +35.9 ps (1.06 GHz)
and -9.2 ps (1.20 GHz) of setup slack at sign-off. The 1.20 GHz miss was ``tpl_valid`` into the
enable of the template skid's entry gate: the gate's clock pin sits about 160 ps ahead of the
registers that the port budget counts from, and the repair cannot resize a clock gate. A clock
buffer in front of the gate was tried and dropped, because the later capture of the skid's
registers took eight hold buffers on ``tpl_data[11]`` and left +0.8 ps at the flow's own timing.
Gates with less than 20 ps of enable slack after the tree now take the LVT gate (SLVT in the
1.20 GHz grade), with 16 or 23 ps less setup time (commit 58b0e98). The same commit added a 23rd
further spare group, since two registers of the 1.20 GHz grade lay 25.1 um from the nearest one.
A comparison of the abstract with release 1.2's then showed that the pins had moved, so the
floorplan stage now reads release 1.2's pin places from a file (the next commit), and r27 and r28
are the layouts on those pins.

Figures
-------

Sign-off's figures of r27 and r28 with the project's checks, beside release 1.3's; the
integration notes, section Base-layer revision 2, give the full table.

=================================  =============  =============  =============  =============
Figure                             1.06 GHz, 1.3  1.06 GHz, 2.0  1.20 GHz, 1.3  1.20 GHz, 2.0
=================================  =============  =============  =============  =============
setup slack at SS, ps              +43.6          +31.1          +22.0          +21.9
hold slack at FF, ps               +15.4          +15.0          +12.7          +12.5
least stage (check-timing), ps     S6 +43.6       S4 +37.1       S4 +27.0       S3 +26.5
new registers, setup / hold, ps    n/a            +261.4 / 18.5  n/a            +199.0 / 17.9
copies                             2              11             7              7
SLVT share                         0%             0%             5.0%           3.7%
power at TT, mW                    78.1           78.1           85.7           86.0
IR drop VDD / VSS, %               0.88 / 1.14    1.07 / 1.04    1.03 / 1.23    0.77 / 0.93
spares, reach um                   378, 22.5      412, 22.6      378, 23.9      412, 23.9
scan flops, longest chain          7,206, 310     7,227, 311     7,206, 310     7,223, 309
=================================  =============  =============  =============  =============

The worst setup path of the 1.06 GHz grade is ``res_ready`` into the result head gate's enable,
and that of the 1.20 GHz grade ``tpl_data[104]`` into the template skid (project timing check).
Every project check passed on both runs: four-state reset, latency, IR share, SLVT share,
floorplan and spares, scan shift, stage slack, port clocks, template path, clone report, offset
checker, SS and FF models, abstract pins, drop map, interface slack and the spare list. ``make
new-paths`` stopped, as it must, on a pattern that matches no register.

Abstract
--------

The hand-off views of r27 and r28 were compared with release 1.2's, built from tag v1.2's commit
in the rebuild of run r26 (``make views``). The 1.06 GHz grade's LEF is equal to release 1.2's
1.06 GHz LEF, line for line. The 1.20 GHz grade's LEF differs from that LEF only by the
obstruction of the SLVT implant layers over the whole block, and from release 1.2's 1.20 GHz
LEF in the places of 1,026 of its 1,156 pins, because release 1.2's two grades had different pin
places and release 2.0 keeps the 1.06 GHz grade's.

DRC windows
-----------

The deck runs on 70 of the die's 350 windows in each sign-off run, and ``--seed N`` draws others.
After r27 and r28, ``signoff run CONFIG -j 4 --only drc --seed N`` ran on the 1.06 GHz layout for
N = 2 and 3 and on the 1.20 GHz layout for N = 2, with no judged marker in any draw; each draw
took about eight minutes, and the further draws that release 1.2 had (seeds up to 10) were not
run for lack of time. ``make drc-windows`` counted the distinct windows:

=============  =====  ==========================  ========
Layout         Draws  New windows in each draw    Distinct
=============  =====  ==========================  ========
1.06 GHz, r27  3      70, 40, 28                  138 (39.4%)
1.20 GHz, r28  2      70, 38                      108 (30.9%)
=============  =====  ==========================  ========

The clean checkouts
-------------------

r29 rebuilt r27's layout: the routed DEF is the same file, and the GDS has the sha256
5b66e526c3afb069343823a350100c57e49bd6ce421920f68abf07d50a3f5c61 in both, with the same figures
(setup 31.088 ps, hold 15.042 ps, 78.142 mW). Its ``rtl`` check gave the same 51 differences,
first in cycle 255, and stands open under the pending row; the release bars, which allow no open
item, fail on it alone. ``make signoff`` took 1,358 s and ``make release`` 721 s.

r30 rebuilt r28's layout in the same way: the GDS has the sha256
dc76926736886100d9916af1b32a75f39699fb62df80da8b40c88f7620c81a09 in both, with the same figures
(setup 21.896 ps, hold 12.529 ps, 85.957 mW), and ``rtl`` passed. ``make signoff GRADE=1g20``
took 1,305 s and ``make release GRADE=1g20`` 595 s. ``record`` passed in both clean checkouts, since their figures lie within 2% of
those that r27 and r28 wrote. The clean checkouts ran beside a CI run on a fresh clone, so their
times are longer than the machine gives to one run alone.

CI: ``.ci/run`` on a fresh clone of commit d4726c3 (one commit after the clean checkouts'; it adds
``make new-paths``) with an empty HOME exited 0 in 1,056 s, alongside the clean checkouts.
