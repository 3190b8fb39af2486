Release 1.2 (runs r17 to r20)
=============================

Release 1.2 is both grades with 378 spare cells each (specification, section Spare cells), the
1.06 GHz grade cloned by placed timing (run r16), and hand-off models written with each input
of a gate timed alone (runs/model_hold.rst). The RTL is still that of commit 49d6812, and the
die, macro places, pins, grid and feed points are release 1.1's.

- r17 and r18: ``make final`` for each grade on the files of commit 0c14d0a, then ``signoff run
  CONFIG -j 8 --record`` on each (11 and 12 minutes), one after the other, and ``make
  signoff-checks RUN=r17`` and ``RUN=r18`` on their results. Their figures, reports and the
  pending list that followed from them were committed in 035b2f0.
- r19 and r20: a fresh clone of commit 285878a beside the project's lock, with an empty build
  folder, ran ``make signoff RUN=r19`` and ``make release``, then ``make signoff GRADE=1g20
  RUN=r20`` and ``make release GRADE=1g20``, one after the other, on 8 cores.

Verdicts
--------

::

    r17  1.06 GHz, --record:      SIGNOFF PASS maracas: 29 passed; not applicable: frozen,
                                  antenna, levels, faults, record
    r18  1.20 GHz, --record:      SIGNOFF FAIL maracas-1g20 (not signed off): 28 passed;
                                  failed: rtl; not applicable: frozen, antenna, levels, faults,
                                  record

    r19  1.06 GHz, make signoff:  SIGNOFF PASS maracas: 30 passed; not applicable: frozen,
                                  antenna, levels, faults
    r19  1.06 GHz, make release:  SIGNOFF PASS maracas: 30 passed; not applicable: frozen,
                                  antenna, levels, faults
    r20  1.20 GHz, make signoff:  SIGNOFF OPEN maracas-1g20 (not signed off): 29 passed; open:
                                  rtl; not applicable: frozen, antenna, levels, faults
    r20  1.20 GHz, make release:  SIGNOFF FAIL maracas-1g20 (not signed off): 29 passed;
                                  failed: rtl; not applicable: frozen, antenna, levels, faults

r18 ran before the 1.20 GHz grade had a pending row for ``rtl``. Its ``rtl`` check failed in the
random runs alone::

    FAIL  rtl          6 of 7 items passed, 622 s
            fail random: 60 differences from the RTL in 64 random runs of 20000 cycles:
            read_list[0].interp_lane[4].interp.filtered0[0] in cycle 182, ... and 55 more

The seven copies are those of release 1.1, the along phases of both lists, with the same cells,
D nets, clock gate and lane group, and release 1.1's layout gave no difference in the same check
(runs r10, r12 and r15). r17's two copies, which gave 14 differences before the spare cells
(run r16), gave none. The outcome of the random runs therefore changes with the layout around
the same copies. The copies stay, because placed timing calls for them, and the item is a
'tool:' row of signoff/pending for the 1.20 GHz grade only.

Figures
-------

Sign-off's figures of r17 and r18, beside release 1.1's of runs r08 and r10, with the project's
checks on each run (``make signoff-checks``):

=================================  =============  =============  =============  =============
Figure                             1.06 GHz, 1.1  1.06 GHz, 1.2  1.20 GHz, 1.1  1.20 GHz, 1.2
=================================  =============  =============  =============  =============
setup slack at SS, ps              +36.9          +43.6          +18.3          +21.9
hold slack at FF, ps               +12.6          +15.4          +11.6          +12.7
least stage (check-timing), ps     S6 +36.9       S6 +43.6       S3 +18.3       S4 +27.0
shift setup at SS, ps              +527.4         +572.6         +423.5         +430.5
copies of lane-group registers     56             2              7              7
spare cells                        none           378            none           378
placed cells                       36,794         37,796         39,235         39,889
placed cells without spares        36,794         37,418         39,235         39,511
utilization, routed                56.5%          56.7%          57.3%          57.6%
SLVT share of placed cells         0%             0%             4.9%           5.0%
LVT share of placed cells          15.8%          17.4%          16.5%          14.2%
wire length, um                    289,934        290,401        296,893        298,979
power at TT on the workload, mW    78.0           78.1           85.5           85.7
leakage at TT, mW                  1.30           1.30           1.31           1.31
IR drop VDD, %                     0.68           0.88           1.09           1.03
IR drop VSS, %                     1.15           1.14           1.22           1.23
clk insertion SS, TT, FF, ps       258, 187, 148  263, 190, 149  255, 184, 144  258, 187, 147
port registers from the mean, ps   20.9           23.6           17.0           20.4
clock-pin slew at TT, ps           38.2           38.5           38.5           37.6
spare reach (check-floorplan), um  n/a            22.5           n/a            23.9
models against the block, ps       -15.1          -2.1           -14.0          -2.0
=================================  =============  =============  =============  =============

The 1.06 GHz grade's worst setup path is a lane difference of the SAD into the total (S6), as
in release 1.0; the 1.20 GHz grade's is ``tpl_data[62]`` into the template skid register, a
port path outside the stages, and its least stage is S4. Power counts the macros as the
integration notes, section Power, describe (63.14 and 67.75 mW of the totals). The models row
gives the largest difference between model and routed block at the checked ports, of either
sign (``make check-model``); in 1.1 it was the ring inputs' hold.

Every project check passed on both runs: four-state reset, latency, IR share, SLVT share,
floorplan and spares, scan shift, stage slack, port clocks, template path, clone report, offset
checker, SS and FF models, abstract pins, drop map, interface slack and the spare list.

The clean checkouts
-------------------

r19 rebuilt r17's layout: the routed DEF is the same file, and the GDS has the sha256
29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee in both, with the same
figures (setup 43.573 ps, hold 15.383 ps, 78.095 mW). ``make signoff`` took 1,328 s.

r20 rebuilt r18's layout in the same way: the routed DEF is the same file, the GDS has the sha256
cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0, and the figures are equal
(setup 21.860 ps, hold 12.722 ps, 85.745 mW). Its ``rtl`` check gave the same 60 differences,
first in cycle 182, and now stands open under the pending row; the release bars, which allow no
open item, fail on it alone. ``make signoff GRADE=1g20`` took 1,494 s and ``make release`` 744 s
(817 s for the 1.06 GHz grade). ``record`` passed in both clean
checkouts, since their figures lie within 2% of those that r17 and r18 wrote.

DRC windows
-----------

The deck runs on 70 of the die's 350 windows in each sign-off run, and ``--seed N`` draws
others. After r17 and r18, ``signoff run CONFIG -j 4 --only drc --seed N`` ran on each grade's
layout for N = 2 to 10, with no judged marker in any draw. ``make drc-windows`` placed each
window file on the die's tiling of 9.72 um squares (35 columns and 10 rows) and counted the
distinct windows over the ten draws of each layout:

=============  =====  ==================================  ========
Layout         Draws  New windows in each draw            Distinct
=============  =====  ==================================  ========
1.06 GHz, 1.2  10     70, 38, 29, 8, 16, 8, 6, 13, 6, 4   198
1.20 GHz, 1.2  10     70, 40, 25, 10, 19, 9, 7, 13, 5, 3  201
=============  =====  ==================================  ========

The first six draws covered 169 and 173 windows. So ten draws covered 57% of the die, and later
draws repeat earlier windows more and more: ten draws of 70 windows drawn evenly would cover
about 312. The draws favour the windows over the logic, as run r08 found: in the 1.06 GHz
grade, 57% of the 152 windows that no draw reached lie more than half over a macro, against 22%
of the 198 drawn (macro outlines of the routed DEF). At least 93.5% of a window file's shapes lay on its
tile, and the next tile had at least 5% fewer. Every window left undrawn is unchecked by the
deck.
