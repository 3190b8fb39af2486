Outline at 52% starting utilization, whole sign-off (runs r05 and r06)
=====================================================================

The floorplan stage now takes the die height that gives the needed core area exactly at 3.5:1
(97.33 um) and rounds it to the nearest 2.16 um step, 97.20 um, where it used to round up to an
even number of steps (99.36 um). The die is 340.20 x 97.20 um (33,067 um2) and the core
335.88 x 92.88 um, which the standard cells and macros fill to 52.1% at the start, against
49.8% before. The band south of the patch RAMs narrowed from 11.0 to 8.9 um. The RTL is that
of commit 49d6812, and the whole flow (``make pnr``, 8 threads) took 92 s.

Run r05: flow of commit 30b0976, whole sign-off on a copy of the layout
(``signoff run signoff/maracas.toml -j 8``, 12 minutes)::

    ERROR ir           0 of 2 items passed, 511 s
            error drop/VDD: power.sources: ['M7', 340.66, 2.5] lies on no wire of VDD
    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail signoff/feed_points.toml: differs from build/snap_r05/feed_points.toml
    figures: ... setup_slack_ns=0.045447 hold_slack_ns=0.000844 ...
    SIGNOFF FAIL maracas (not signed off): 26 passed; failed: ir, rebuilt, record; open: rtl

The committed feed points were still those of the old die, so the IR check found sources on no
wire. They were regenerated from the new floorplan (commit 3f6d81d). The record failed because
the die, the core and the wire length moved by more than 2% with the outline, as intended.

Hold at FF read +0.8 ps, on paths from ``scan_in`` ports to the first flop of a chain. The
flow, which times its three corners in one session and chooses the budgets' reference pin before
routing, read those paths at more than +7 ps. The hold repair margin of the flow was raised from
5 to 12 ps (commit 67f64c1), which leaves room for that difference and for the few ps that
flat timing at the top reads worse than the block alone.

Run r06: the flow of commit 67f64c1, whole sign-off (``-j 8``, 9 minutes). Hold
became +12.6 ps at FF and setup +36.9 ps at SS. The run also failed ``design`` on a testbench file
that was then being written in the work tree and is not part of any commit; every other check
but ``rtl`` and ``record`` passed, IR included.

=================================  ======================  ======================
Figure                             r05                     r06
=================================  ======================  ======================
die                                340.20 x 97.20 um       the same
core, starting utilization         31,196.5 um2, 52.1%     the same
setup slack, SS, func              +45.4 ps                +36.9 ps
worst setup path                   copy of a lane phase    SAD lane difference
                                   into a prediction       into the total (S6)
hold slack, FF                     +0.8 ps                 +12.6 ps
worst hold path                    ``scan_in[2]`` into     template queue skid
                                   a patch-read row SI     entry 0 into entry 1
placed cells                       not read                36,794
utilization, routed                56.3%                   56.5%
global-route overflow (M6)         6                       3
router violations                  0                       0
IR drop, VDD and VSS               not run (feed points)   0.68%, 1.15%
power, TT, workload (estimate)     78.0 mW                 78.0 mW
clock-pin slew at TT               not read                38.2 ps (limit 60)
port registers from the mean, SS   not read                19.8 ps (limit 47.15)
rtl, random runs                   77 differences          77 differences
=================================  ======================  ======================

The global route of r06 had its tightest place at 105% of what detailed routing can fill, and
0.5% of the die above 100%; the band south of the macros routed without overflow, and the
router finished with no violation. The ``rtl`` item's random runs differed at interpolator
registers that copies of the lane rows feed, first in cycle 48, as in run r04.
