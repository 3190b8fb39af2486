Release 3.0 (runs r37 to r45)
=============================

Release 3.0 is base-layer revision 3 of both grades: release 2.1's function in the RTL, ``ID``
``32'h4D41_0300``, and clock gates on the ten RAMs' clock pins and the interpolators' two stages,
laid out anew on release 2.0's floorplan (the specification, section Base-layer revision 3; the
integration notes, section Base-layer revision 3; where the power goes and the plan in
doc/power.rst).

- r37 and r38: ``signoff run signoff/maracas-eco1.toml --only power -j 4`` and the same for
  ``signoff/maracas-1g20-eco1.toml``, on release 2.1's two layouts rebuilt from commit faa2a24 with
  their released digests. ``scripts/power_report.py`` wrote runs/power_2_1.txt and
  runs/power_2_1_1g20.txt from them.
- r39: the first 1.06 GHz layout of release 3.0 (RTL of 39b31c9, flow of 55f581b), judged by
  ``--only power`` and then by a whole run with release 2.1's bench, its ``ID`` changed in a copy
  outside the repository, since the committed bench still read release 2.0's ``ERROR``: SIGNOFF FAIL
  on ``record`` alone (no row yet), 29 passed, setup +40.7 ps, hold +15.0 ps, 61.1 mW. Its mutant
  run left one survivor, a patch RAM gate's enable stuck at 1, which led to the bench's check of
  edges without an access.
- r40: the 1.20 GHz grade's first layout (flow of 55f581b), whose RAM pins were 70 to 90 ps behind
  their 80 ps aim, gave 66.5 mW in ``--only power``; the layout of 02c5ae5, with a 50 ps lead, gave
  setup +16.8 ps and hold +12.8 ps in ``--only slack,electrical,clocks``.
- r41 and r42: ``signoff run signoff/maracas-base3.toml -j 8 --record`` and the same for
  ``signoff/maracas-1g20-base3.toml``, one after the other, on the layouts built by ``make final``
  at 8 threads from the files of d593248 (their flow files are those of 02c5ae5), then ``make
  signoff-checks RUN=r41`` and ``GRADE=1g20 RUN=r42``. The 1.06 GHz checks stopped at the
  pipeline-stage check, on the 16 new gate enables that no pattern of scripts/stage_map.tsv
  named; commit b433b18 maps them and the check passed when run again. The rows of
  runs/signoff.csv were committed in 33389c6.
- r43 and r44: a fresh clone of commit 33389c6 beside the project's lock, with an empty build
  folder, ran ``make signoff RUN=r43``, then ``make signoff GRADE=1g20 RUN=r44``, then ``make
  release`` and ``make release GRADE=1g20``, the sign-off runs one after the other and the
  project's checks of one grade beside the other grade's sign-off run.
- r45: a fresh clone of commit 706e3b8 (release 2.1) with an empty build folder ran ``make eco``,
  ``make eco GRADE=1g20``, ``make pnr-gds`` and ``make pnr-gds GRADE=1g20``.
- DRC draws: ``signoff run CONFIG -j 3 --only drc --seed N`` on the layouts of r41 and r42, two or
  three side by side beside the other runs.

Verdicts
--------

::

    r37  1.06 GHz 2.1, --only power:  SIGNOFF PARTIAL maracas-eco1 (not signed off): 1 passed;
                                      power_mw=78.142
    r38  1.20 GHz 2.1, --only power:  SIGNOFF PARTIAL maracas-1g20-eco1 (not signed off): 1 passed;
                                      power_mw=85.957
    r39  1.06 GHz 3.0, first layout:  SIGNOFF FAIL maracas-base3 (not signed off): 29 passed; failed:
                                      record; not applicable: frozen, antenna, levels, faults
    r40  1.20 GHz 3.0, --only slack,electrical,clocks:
                                      SIGNOFF PARTIAL maracas-1g20-base3 (not signed off): 3 passed

    r41  1.06 GHz 3.0, --record:      SIGNOFF PASS maracas-base3: 29 passed; not applicable: frozen,
                                      antenna, levels, faults, record
    r42  1.20 GHz 3.0, --record:      SIGNOFF PASS maracas-1g20-base3: 29 passed; not applicable:
                                      frozen, antenna, levels, faults, record

    r43  1.06 GHz 3.0, make signoff:  SIGNOFF PASS maracas-base3: 30 passed; not applicable: frozen,
                                      antenna, levels, faults
    r43  1.06 GHz 3.0, make release:  SIGNOFF PASS maracas-base3: 30 passed; not applicable: frozen,
                                      antenna, levels, faults
    r44  1.20 GHz 3.0, make signoff:  SIGNOFF PASS maracas-1g20-base3: 30 passed; not applicable:
                                      frozen, antenna, levels, faults
    r44  1.20 GHz 3.0, make release:  SIGNOFF PASS maracas-1g20-base3: 30 passed; not applicable:
                                      frozen, antenna, levels, faults

    r45  release 2.1, 1.06 GHz:       e8ef07365c78893cb505eb918f1d4c11e0a69b91e3b13410fa938fb5c374789c
         release 2.1, 1.20 GHz:       df965d3d9af31eef8a26a9e5112979b06cc2c4a921c2d2382160c80358bc276a
         release 2.0, 1.06 GHz:       5b66e526c3afb069343823a350100c57e49bd6ce421920f68abf07d50a3f5c61
         release 2.0, 1.20 GHz:       dc76926736886100d9916af1b32a75f39699fb62df80da8b40c88f7620c81a09

The four r45 digests equal the release list. The GDS of r43 and r44 equal those of r41 and r42:
1.06 GHz 089a306a0348fe0a7ae76ca52f1852f138a07dea7d68de6f37926a9415ffd063, 1.20 GHz
aa1c4f5065b0e3b1684a4c04dd7a77c50131b8b18d6f4d70a8352507efb54406. Release 2.1's layouts were
also rebuilt from commit faa2a24 with the same digests, for r37 and r38.

``record`` passed in r43 and r44 against the rows of r41 and r42.

Power
-----

Sign-off's ``power_mw`` at TT on the workload, and the parts from ``make power-report``
(runs/power_2_1.txt, runs/power_2_1_1g20.txt, runs/power_3_0.txt, runs/power_3_0_1g20.txt):

=================================  ============  ============  ============  ============
mW                                 1.06 GHz 2.1  1.06 GHz 3.0  1.20 GHz 2.1  1.20 GHz 3.0
                                   (r37)         (r41)         (r38)         (r42)
=================================  ============  ============  ============  ============
patch RAMs                         24.46         18.55         27.61         20.75
template files                     11.67         0.46          13.18         0.49
interpolators                      2.72          2.65          3.21          3.16
clock buffers and gates            2.38          2.57          3.00          2.62
everything else, cells             9.91          9.88          11.96         12.00
macros, fixed figure               27.00         27.00         27.00         27.00
``power_mw``                       78.14         61.11         85.96         66.02
goal                                             66.4                        73.0
=================================  ============  ============  ============  ============

The RAM clock pins run at the access duty: 0.739 of the clock's edges for each patch RAM and 0.018
for each template file port, as the duty of release 2.1's enables (0.739 and 0.018) predicted.

Timing and checks
-----------------

=================================  ======================  ======================
Figure                             1.06 GHz (r41)          1.20 GHz (r42)
=================================  ======================  ======================
setup slack at SS                  +40.7 ps                +16.8 ps
hold slack at FF                   +15.0 ps                +12.8 ps
least stage (check-timing)         S6 +40.7 ps             S4 +16.8 ps
RAM gate enable slack at SS        +191.6 ps               +135.4
RAM input setup at SS, hold at FF  +169.9, +25.2 ps        +123.3, +15.8 ps
gate and buffer delay at SS        71.4 to 87.6 ps         62.9 to 98.6 ps
global route overflow              14                      7
SLVT share                         0%                      5.0%
IR drop VDD / VSS                  0.75 / 0.65%            0.87 / 0.86%
scan flops, chain 0, longest       7,227, 124, 310         7,227, 124, 310
spare groups, cells, reach         29, 412, 22.8 um        29, 412, 23.5 um
copies of lane-group registers     10                      10
models against the block           within 2.2 ps           3.0
abstract against release 2.1's     equal                   equal
=================================  ======================  ======================

The gate and buffer delay is from the gate's clock pin to the RAM's. The 1.20 GHz grade's SLVT
share rose from 3.7% to 5.0%; its clock-tree stage gave the SLVT gate to three patch RAM gates of
list 0, both lane gates and four skid and sorter gates whose enable slack was under 20 ps.

DRC
---

Every draw passed with no judged marker.

========  ========================================  =======================================
Grade     Draws (whole run, then seeds)             Distinct windows of 350 after each draw
========  ========================================  =======================================
1.06 GHz  r41, 2, 3, 4, 5                           70, 109, 135, 144, 161
1.20 GHz  r42, 2, 3, 4                              70, 110, 133, 144
========  ========================================  =======================================

Each draw covers 70 windows of 9.72 x 9.72 um. The target was ten draws a grade; the draws took 18
to 42 minutes each beside the whole sign-off runs, and they were stopped to leave the cores to
the clean checkout, so the 1.06 GHz grade has five draws (161 windows, 46%) and the 1.20 GHz
grade four (144 windows, 41%).

Not run or open
---------------

- DRC on 161 (1.06 GHz) and 144 (1.20 GHz) of the 350 windows (above), where ten draws a grade were the target.
- The project's Verilator gate-level runs (scripts/gate_bench.py) were not run on the routed
  netlists; on a synthesized netlist of release 3.0 they fail on their results, with and without
  the gate check, while the four-state simulator passes every run on it and sign-off's gatesim
  passes on the routed netlists (tb/test_plan.rst, section Gate-level runs).
- Sign-off's mutant run leaves one survivor in both grades, a RAM gate held open, which only the
  bound gate check sees (``gate_enable_always.patch`` in ``make check-cases``).
- In the clock-tree stage's report the RAM pins miss their aim by up to 32 ps (1.06 GHz) and 35 ps
  (1.20 GHz); sign-off and ``make gate-timing`` judge the result.
- CI (``bash .ci/run`` on a fresh clone of 33389c6 with an empty HOME) passed in 2,691 s, beside
  the clean checkout's sign-off runs and a DRC draw on the same 15 cores.
