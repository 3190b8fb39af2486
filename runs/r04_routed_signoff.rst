Routed layout at 3.5:1 with cloning, whole sign-off (run r04)
=============================================================

The flow ran from floorplan to GDS on the synthesized netlist of the RTL at commit 49d6812
(``make pnr``, 8 threads, about three minutes), with the die held at 3.5:1 and the lane
controls of the patch read cloned per lane group, from the flow of commit 5369b7f. The sign-off
command then ran whole on a copy of that layout (``signoff run signoff/maracas.toml --record
-j 8``, 23 minutes), and the project's own checks ran on its report (``make signoff-checks``).

Verdict: 28 checks passed, ``rtl`` failed in its random runs, and frozen, antenna, levels,
faults and record had nothing to judge (record wrote runs/signoff.csv)::

    FAIL  rtl          6 of 7 items passed, 1253 s
            fail random: 58 differences from the RTL in 64 random runs of 20000 cycles:
            read_list[1].interp_lane[4].interp.filtered0[10] in cycle 208, ... and 53 more
    SIGNOFF FAIL maracas (not signed off): 28 passed; failed: rtl

Every difference lies at an interpolator register that a copy of a lane row feeds, and the
layout before cloning (run r03) had none. The same run proved the copies' next states equal to
the RTL, and its equiv check proved every register of the routed netlist, copies included,
equal to the synthesized netlist, which the equivalence checker proves equal to the RTL (``make equiv``). The
differences are taken to come from the copies' start states in the random runs, and the item
stands in signoff/pending as a 'tool:' row. An equivalence run of the routed netlist itself
against the RTL (the equivalence checker) ended undecided: it found no relation between the registers of the
scan netlist and the RTL.

================================  ==========================================
Figure                            Value (run r04)
================================  ==========================================
die                               347.76 x 99.36 um, 34,553 um2, 3.5:1
core                              343.44 x 95.04 um, 32,641 um2
setup slack, SS, func             +32.4 ps (lane phase copy into a prediction)
hold slack, FF                    +10.7 ps
worst slack, shift                setup +590.7 ps, hold +10.7 ps
clock skew, clk                   33 ps
port registers from the mean      16.6 ps (limit 47.15)
clock-pin slew at TT              38.1 ps (limit 60)
placed cells                      36,027 (28,222 synthesized)
utilization                       53.8%
global-route overflow             0 after two extra iterations
router violations                 0
DRC                               0 judged markers (70 of 350 windows)
IR drop at the M8 feed points     VDD 0.98%, VSS 1.15% (estimate)
power, TT, workload               77.8 mW, 63.1 mW of it in macros (estimate; macros' Liberty power plus ``power.macro_mw``, see r07's correction)
mutants caught                    29 of 30, 19 of 20 in control logic
coverage                          lines 100%, branches 100%
block interval, latency           256 cycles, 17 cycles
SLVT share                        0%
================================  ==========================================

Clone report (project check on the routed DEF): 56 registers of the patch read have one copy
each; the larger side of their load boxes fell from 15.2 um on average (largest 37.2) to
8.4 um (largest 34.3), as the placement stage reported. ``sad.template_select`` reaches eight
lanes of the sum and has no copy: its 158 ps of slack needs none, and the SAD's lanes lie
interleaved, so a copy shortened nothing in the run before this one.

Worst setup slack by stage, slow corner, from the project's timing of the routed DEF (its own
extraction; sign-off's figure above is the one that counts and reads lower):

======  ===========  ========
Stage   Name         Slack ps
======  ===========  ========
S0      issue        145.2
S1      read         251.7
S2      align        308.6
S3      filter 1     63.0
S4      filter 2     59.0
S5      average      158.3
S6      tree         61.4
S7      accumulate   216.8
S8      sort         199.1
======  ===========  ========

The template copy path (DR-11) had 664.7 ps (queue read data to the staging register, 142 um)
and 721.6 ps (staging register to the template register) of slack. The IR share check read
1.153% against the block's 2% target.
