Release 1.1 rebuilt from its commit (run r15)
=============================================

A fresh clone of commit b8d2362, beside the project's lock and with an empty build folder,
ran the layout stages of both grades one after the other on this machine on 2026-12-23 with
8 threads: ``make pnr-gds`` and then ``make pnr-gds GRADE=1g20`` (synthesis, floorplan, scan
swap, placement with cloning, clock tree, routing and the GDS merge), 170 s in all. The GDS
files were hashed with ``sha256sum``.

=======  ==================================================================  ==============
Grade    GDS sha256                                                          Release list
=======  ==================================================================  ==============
1g06     c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1    the same
1g20     0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100    the same
=======  ==================================================================  ==============

Both digests equal those that the release list gives for release 1.1, so releases 1.0 (whose
layout the 1.06 GHz grade of 1.1 keeps) and 1.1 are rebuilt from the release list's commit,
and later commits need not carry their settings.

The ``rtl`` check on the rebuilt layouts
----------------------------------------

The same checkout then ran ``signoff run CONFIG -j 4 --only rtl`` on each layout, with
signoff 1.6d, to have both grades' random runs side by side before the 1.06 GHz grade's clone
rule was changed (runs/r16_clone_rule_1g06.rst)::

    1g06  OPEN  rtl  6 of 7 items passed, 87 s
          fail random: 77 differences from the RTL in 64 random runs of 20000 cycles:
          read_list[0].interp_lane[4].interp.filtered0[12] in cycle 48, ... and 72 more
    1g20  PASS  rtl  7 of 7 items passed, 142 s

In both, the proof leaves the interpolators' ``filtered0``, ``filtered1`` and ``prediction``
registers of every lane of both lists to the random runs (548 and 570 points, the check's
points.txt), so the registers that the copies feed are judged by the random runs in both
grades.

DRC windows of release 1.1
--------------------------

The records of release 1.1 give the DRC draws that were made on its layouts (runs r06 to r08 and
r10) but not how many distinct windows they covered, and the draws' folders were not kept. The
same draws were made again on the rebuilt layouts, which are those of the records byte for
byte: ``signoff run CONFIG -j 4 --only drc`` with no seed and with ``--seed N`` for the seeds
that the records name, one folder each, and ``make drc-windows`` counted the windows. No draw
had a judged marker.

=============  =========================  ============================================  ========
Layout         Draws                      New windows in each draw                      Distinct
=============  =========================  ============================================  ========
1.06 GHz, 1.1  the run's and seeds 2 to   70, 40, 27, 9, 15, 8, 6, 13, 4                192
               9 (nine)
1.20 GHz, 1.1  the run's and seeds 2 to   70, 40, 26, 9, 18, 8                          171
               6 (six)
=============  =========================  ============================================  ========

So the 1.06 GHz grade of releases 1.0 and 1.1 was drawn on 192 of the die's 350 windows (run
r08 had estimated about 180), and the 1.20 GHz grade of release 1.1 on 171.
