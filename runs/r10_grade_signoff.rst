r10: the 1.20 GHz grade, routed and signed off
==============================================

What was run
------------

The 1.20 GHz grade (``make GRADE=1g20``), flow and constraints at commit d08c97f, RTL as frozen
at 49d6812: synthesis at 833 ps in RVT and LVT, the same floorplan, scan, placement and tree as
the 1.06 GHz grade, SLVT free for timing repair only after the tree, lane-group cloning by
placed timing (``flow/grade_1g20.tcl``). Then the whole sign-off run
``signoff run signoff/maracas-1g20.toml -j 8 --record`` (runs/signoff.csv, the rows
``maracas-1g20``), and the project's checks with ``make GRADE=1g20 signoff-checks RUN=r10``,
on this machine on 2026-12-23, 8 cores.

This was the grade's first layout. Its first whole sign-off run read SIGNOFF FAIL on power and
ir alone, with every other check passing: the power check's workload ran the core clock at the
bench's 943 ps against the mode's 833 ps. The configuration now passes ``+period_ns=0.833`` to
the workload (commit d08c97f), and the run below is the second whole run on the same layout.

Verdict
-------

::

    SIGNOFF PASS maracas-1g20: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check that ``make signoff-checks`` runs passed: four-state reset, latency, IR share,
SLVT share, floorplan, scan shift, stage slack, port clocks, template path, clone report, offset
checker, hand-off models (SS and FF), abstract pins, drop map.

Figures
-------

=================================  ===================================================
Figure                             Value
=================================  ===================================================
period, ``clk``, ``func``          833 ps (goal period_ns <= 0.833 met)
setup slack, SS, func              +18.3 ps, a lane phase copy into lane 5's first filter (S3)
hold slack, FF, func               +11.6 ps, ``pat0_data[168]`` into its skid register
setup slack, SS, shift             +423.5 ps
least stage, stage table           S3 +18.3 ps (equal to sign-off's), then S4 +21.5, S6 +25.6
die, core                          340.20 x 97.20 um, 335.88 x 92.88 um, as the 1.06 GHz grade
synthesized, placed cells          28,643; 39,235, utilization 57.3%
threshold mix, placed cells        RVT 78.7%, LVT 16.5%, SLVT 4.9% (1,909 cells)
clock ``clk``, mean insertion      255 ps SS, 184 ps TT, 144 ps FF
port registers from the mean       17.0 ps SS, 11.1 ps TT, 10.1 ps FF (limit 41.65)
clock-pin slew at TT               38.5 ps (limit 60)
IR drop at the M8 feed points      VDD 1.09%, VSS 1.22% (estimate)
power, TT, workload at 833 ps      85.5 mW (estimate; split below)
leakage, TT                        1.31 mW, of which 0.02 mW in standard cells
DRC                                0 judged markers on 70 of 350 windows
mutants, coverage                  29 of 30, 19 of 20; lines and branches 100%
block interval, latency            256 cycles, 17 cycles
=================================  ===================================================

Power at TT on the workload, sign-off's figures: macros 67.76 mW, sequential 7.76, combinational
7.35, clock 2.64, leakage 1.31 (within the others), 85.5 mW in all. The macros' 67.76 mW is
their Liberty power on the workload, 40.76 mW (3.43 to 3.46 mW for each patch RAM, 6.59 mW for
each template RAM, in the check's table of instances), plus the 27.0 mW of ``power.macro_mw``.
The standard cells take 17.75 mW. Of the leakage, 0.015 mW is in the 1,909 SLVT logic cells,
0.005 mW in LVT and 0.004 mW in RVT; the rest is the macros'. Release 1.0's run r08 read 78.0
mW and 1.30 mW of leakage at 943 ps.

Where the time goes
-------------------

The stage table (``make check-timing`` on this run's SS and FF parasitics) splits each stage's
worst paths. The least stages, S3, S4 and S6, spend 650 to 670 ps in 15 to 18 cells, 3 to 11
ps in wires, 65 to 86 ps in clock to output and 27 to 35 ps in the end check, with the launch
clock 37 ps after the capture clock's early arrival. Repair took S3 from -26.6 ps (placed slack
of a phase register at global placement) to +18.3 ps routed, by threshold swaps above all.

Clones
------

runs/clone_report_1g20.txt (generated, ``make GRADE=1g20 clone-report``): of the 64 registers
that reach more than one lane group, seven were cloned, the along-row fractional phases whose
placed slack was under 25 ps with loads spread over 33 to 51 um; their least routed slack is
+18.3 ps. The other 57 are listed with their placed slack, their spread and the reason they
were kept: the across-row phases had +53 to +64 ps at placement, the lane-row boundary bits +25
to +107 ps and 4 to 33 um, and the template-select bits belong to the SAD's lanes, which lie
together. The least routed slack among them is +21.5 ps.

The rtl check passed in this run, its random runs included, although the grade has seven copies.
Why its random runs find no difference here, where release 1.0's 56 copies gave 77 (the same
check in signoff 1.6d on release 1.0's layout, 2026-12-23), was not worked out; the copies here
are all fractional phases, and none of the 40 lane-row bits of 1.0 is copied.

Hand-off views
--------------

``make GRADE=1g20 views`` wrote the GDS, abstract LEF, Liberty at SS, TT and FF without drivers,
netlist, SPEF and the SDC of each mode into build/1g20/views. The SS model matched the routed
block at 64 port checks within -1.6 ps in setup (``tpl_tag[7]``); in hold it reads
``ring_in_data[31]`` 14.0 ps, ``ring_in_hop[3]`` 9.1 ps and ``tpl_valid`` 8.8 ps pessimistic, as
in release 1.0. The FF model is within -7.0 ps (``ring_in_data[31]``). The abstract's pins lie on
their edges, layers and places, with nothing on M8 or M9.

Layout
------

runs/layout_1g20.png; drop map runs/ir_drop_1g20.png and runs/ir_drop_1g20.txt (generated).
The first global route left 14 gcell edges one track over their adjusted capacity, all with
free tracks, and 7 after the incremental routes of repair (1.06 GHz grade: 3); detailed routing
ended with 0 violations. The flow's own times: floorplan 3 s, scan 1 s, placement 13 s,
tree 21 s, routing 42 s.

Further DRC draws
-----------------

After the release runs, the DRC deck ran on five more draws of 70 windows on this layout
(``signoff run signoff/maracas-1g20.toml -j 8 --only drc --seed N``, N = 2 to 6, 233 to 302 s
each), with no judged marker in any. With the whole run's draw that is six draws of 70 of the
die's 350 windows; how many distinct windows they cover was not worked out.
