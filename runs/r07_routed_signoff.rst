Routed layout on the 52% outline, recorded sign-off (run r07)
=============================================================

The layout is that of run r06: the flow of commit 67f64c1 on the RTL of commit 49d6812, die
340.20 x 97.20 um, hold repaired to a 12 ps margin (``make pnr``, 8 threads, 74 s). The sign-off
command ran whole on a copy of it with ``--record`` (``signoff run signoff/maracas.toml --record
-j 8``, 11 minutes), and ``make signoff-checks SIGNOFF_OUT=build/so/r07 RUN=r07`` then ran the
project's own checks on that run's report and parasitics (7 minutes, all passed)::

    OPEN  rtl          6 of 7 items passed, 485 s
            fail random: 77 differences from the RTL in 64 random runs of 20000 cycles:
            read_list[0].interp_lane[4].interp.filtered0[12] in cycle 48, ... and 72 more
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN maracas (not signed off): 28 passed; open: rtl; not applicable: frozen,
    antenna, levels, faults, record

=================================  ===============================================
Figure                             Value (run r07)
=================================  ===============================================
die                                340.20 x 97.20 um, 33,067 um2 (goal 33,160)
core, starting utilization         335.88 x 92.88 um, 52.1%
setup slack, SS, func              +36.9 ps, SAD lane difference into the total (S6)
hold slack, FF, func               +12.6 ps, template queue skid entry 0 into entry 1
placed cells, utilization          36,794, 56.5% (28,222 synthesized)
clock ``clk``, mean insertion      258 ps SS, 187 ps TT, 148 ps FF
port registers from the mean       19.8 ps SS, 17.7 ps TT, 20.9 ps FF (limit 47.15)
clock-pin slew at TT               38.2 ps (limit 60)
IR drop at the M8 feed points      VDD 0.68%, VSS 1.15% (estimate)
power, TT, workload                78.0 mW, 63.1 mW of it in macros (estimate; split below)
DRC                                0 judged markers on 70 of 350 windows
mutants, coverage                  29 of 30, 19 of 20; lines and branches 100%
block interval, latency            256 cycles, 17 cycles
=================================  ===============================================

The DRC deck ran on a further two draws of 70 windows each on the same layout
(``--only drc --seed 2`` and ``--seed 3``), with no judged marker in either. Which windows the
three draws share was not worked out, so the part of the die covered is not known.

Stage slack
-----------

The stage table is timed on sign-off's own parasitics (``parasitics/SS.spef`` and ``FF.spef`` of
the run), with its derates and with the constraints in ``func`` mode, one corner a session
(``make check-timing``). Its worst stage equals sign-off's WNS to 0.1 ps, and its worst hold
equals sign-off's. The earlier table came from the project's own extraction, which on run r05
read S4 at +87.6 ps where sign-off read +45.4 ps.

======  ===========  ========  ======================================  ========
Stage   Name         Setup ps  Worst setup path (start to end)         Hold ps
======  ===========  ========  ======================================  ========
S0      issue        +111.6    sequencer.phase to issue_offset_x0      +24.5
S1      read         +182.3    sequencer.issue_x to unreachable        +26.8
S2      align        +168.4    align_select to a copy of lane_row1     +20.0
S3      filter 1     +57.7     lane_row0 to filtered0, lane 7          +24.9
S4      filter 2     +38.1     copy of lane_phase_across to            +26.2
                               prediction, lane 4
S5      average      +91.0     sad.template_select to lane_difference  +26.6
S6      tree         +36.9     lane_difference to sad.total            +31.6
S7      accumulate   +214.0    total_first to cost                     +27.6
S8      sort         +108.9    sad.cost to sorter.cost                 +34.7
======  ===========  ========  ======================================  ========

The 128 write-mask inputs of the template RAMs are tied and have no timing check; the table
counts them as untimed endpoints of the template queue.

Clone report
------------

``runs/clone_report.txt`` is generated from this layout by ``make clone-report``. 64 registers
reach more than one lane group: the 16 fractional-phase registers and 40 lane-row boundary bits
are cloned once each, and the least routed slack among originals and copies is +38.1 ps. The
eight bits of ``sad.template_select`` reach both halves of the SAD's lanes and are not cloned,
because the SAD's lanes lie together in the centre and a copy for each half would spread its
loads as widely (88 um); their least slack is +91.0 ps. The search offsets and the valid
reach no lane register, and the clock-gate enables reach the lanes only through the lane gates.

The ``rtl`` item
----------------

The item stands open as a 'tool:' row of signoff/pending. Its cause was sought in three ways.

The check's own folder was read. ``rtl/points.txt`` lists 531 undecided registers (the
interpolators' ``filtered0``, ``filtered1`` and ``prediction``), 19 unmatched ones of the
sequencer and 8 lines for ``sequencer.unreachable``, and names no copy and no lane-row or
lane-phase register. ``report.json`` pairs 7256 of the netlist's 7260 registers in clock, edge,
reset and set, the four left being ``sequencer.unreachable``, so the copies are paired. The
folder holds the proof's files (``abc.aig``, ``abc.log.cmd``) and the Yosys read scripts, but
nothing that shows how the random runs set their start states.

The copies were compared with their originals in the routed netlist. All 56 have the same cell
as their original, and each copy's clock comes from the same clock gate as its original's with
no inversion (28 behind each list's ``lane_gate``). Fifty share the original's D net, and six
take it through one added buffer. Fifty-five share the scan-enable net, and one takes it
through a buffer. Only the scan inputs differ, as stitching makes them.

The routed netlist was simulated beside the RTL from one start state (Verilator, cell models
from the TT Liberty functions, the macros' models, every input random each cycle with
``scan_en`` low, and in four of twelve runs both resets asserted at random in 2% of the
cycles). Each netlist register took the RTL's value, inverted for the inverted outputs, and
each copy its original's; all registers and outputs were compared every cycle.

======================================  =====  ================  =============================
Start state of the copies               Runs   Cycles per run    Result
======================================  =====  ================  =============================
the original's value                    12     20,000            0 differences
a random value of their own             12     20,000            differences in every run, in
                                                                 lanes 4 to 7 of both lists
                                                                 only, first at ``filtered0``
                                                                 of lane 4 in cycle 1
======================================  =====  ================  =============================

The copies feed lanes 4 to 7, and with starts of their own the differences appear exactly
there, reach the SAD, the sorter and once the ``res_cost`` output, and end by cycle 305, when
the lane rows have been reloaded. The check's first difference comes in cycle 48 rather than 1,
which depends on when its own stimulus first opens the lane clock. The experiment's scripts
were kept in the build folder and are not part of the project, because they compare the
netlist with the RTL as the sign-off check does. The block is therefore SIGNOFF OPEN for this
item alone.

The interpolators' registers load only on the lane clock, which the lane gate opens while an
evaluation is issued, read or in the lanes. After a reset the gate stays closed until the first
evaluation, whose lane rows are written before the interpolators read them, so they do not
load on unwritten rows in operation; they did so in the random runs only because those start
the gate's enable at random. On the workload, the interpolators and their gates drew 2.7 mW of
the 14.87 mW that the power check gives to standard cells (its table of instances in this run,
r07), and their registers 0.8 mW, so a gate
by each stage's data valid was judged not worth an RTL change after the freeze.

Correction, power
-----------------

Earlier versions of this record gave the interpolators' 2.7 mW against "the 51 mW that the
power report gives to cells (run r05)". The 51.0 mW is the sum of the power check's table of
instances, which holds the standard cells (14.87 mW) and the macros as their Liberty views give
them on the workload (36.14 mW), not the cells alone. The check's own figures for this run are:
macros 63.14 mW, sequential 6.98, combinational 5.60, clock 2.29, leakage 1.30 (within the
others), 78.0 mW in all. The macros' 63.14 mW is their Liberty power, 36.14 mW, plus the 27.0 mW
of ``power.macro_mw`` (3 mW for each patch RAM, 1.5 mW for each template RAM), which the check
adds to each macro, as the IR check does in its script. The interpolators and their gates drew
2.70 mW of the cells' 14.87 mW (18%), and their registers 0.83 mW. The figures were read again
from the run's files on 2026-12-23; nothing was rerun.
