Metal revision 1 (runs r21 to r25)
==================================

Metal revision 1 adds ``STATUS`` bit 3 (HELD) and reads ``ID`` as ``32'h4D41_0101`` in both
grades, on release 1.2's routed layouts, by rewiring spare cells in V1, M2, V2 and M3 alone (the
specification, section Metal revision 1; the integration notes, section Metal revision 1). The
RTL and bench changes are eco/rtl.patch and eco/tb.patch, applied to copies in the build folder.

- r21 and r22: ``signoff run signoff/maracas-eco1.toml -j 8 --record`` and the same for
  ``signoff/maracas-1g20-eco1.toml``, on the layouts of commit 6d4bee1 (flow/eco.tcl, the
  mappings and the configurations of that commit; the bench patch of f56da4b to 942ce31), one
  after the other, then ``make eco-signoff-checks`` for each grade. Their rows in
  runs/signoff.csv and the pending row were committed in d0a7b2b.
- r23 and r24: a fresh clone of commit 4170efe beside the project's lock, with an empty build
  folder, ran ``make eco-signoff`` and ``make eco-release`` for the 1.06 GHz grade (r23), then
  the same with ``GRADE=1g20`` (r24), one after the other, on 8 cores (3,767 s in all). r23's
  sign-off run passed, and its project checks then stopped at the abstract comparison, because
  nothing had built release 1.2's LEF; commit d4a6e21 adds that dependency and nothing else that
  the build or sign-off reads, the clone was moved to it before r24 started, and
  ``make eco-signoff-checks`` ran again there for the 1.06 GHz grade, with every check passing. Each ``make eco-signoff`` builds the
  grade's release 1.2 layout from the head, the patched sources, their synthesis, the layout
  change, its GDS and views, runs sign-off and the project's checks.
- r25: the 1.20 GHz base grade's 'tool:' row tried again, ``signoff run
  signoff/maracas-1g20.toml -j 4 --only rtl`` on release 1.2's layout.
- DRC draws: ``signoff run CONFIG -j 4 --only drc --seed N`` on each revised layout.

Verdicts
--------

::

    r21  1.06 GHz rev1, --record:   SIGNOFF PASS maracas-eco1: 30 passed; not applicable:
                                    antenna, levels, faults, record
    r22  1.20 GHz rev1, --record:   SIGNOFF FAIL maracas-1g20-eco1 (not signed off): 29 passed;
                                    failed: rtl; not applicable: antenna, levels, faults, record

    r23  1.06 GHz, make eco-signoff: SIGNOFF PASS maracas-eco1: 31 passed; not applicable:
                                    antenna, levels, faults
    r23  1.06 GHz, make eco-release: SIGNOFF PASS maracas-eco1: 31 passed; not applicable:
                                    antenna, levels, faults
    r24  1.20 GHz, make eco-signoff: SIGNOFF OPEN maracas-1g20-eco1 (not signed off): 30 passed;
                                    open: rtl; not applicable: antenna, levels, faults
    r24  1.20 GHz, make eco-release: SIGNOFF FAIL maracas-1g20-eco1 (not signed off): 30 passed;
                                    failed: rtl; not applicable: antenna, levels, faults

    r25  1.20 GHz 1.2, --only rtl:  OPEN rtl, 60 differences, first in cycle 182 (pending row)

``record`` passed in r23 and r24, whose figures lie within 2% of those that r21 and r22 wrote;
the clean checkouts rebuilt r21's and r22's revised GDS byte for byte (below).

r22 ran with the bench patch of 942ce31, before the pending row of its ``rtl`` item existed::

    FAIL  rtl          6 of 7 items passed, 496 s
            fail random: 50 differences from the RTL in 64 random runs of 20000 cycles:
            read_list[1].interp_lane[4].interp.filtered0[10] in cycle 88, ... and 45 more

The revision keeps release 1.2's cells and places, so the 1.20 GHz grade's seven copies of
``lane_phase_along`` are those of the 1.2 layout, whose own check gave 60 differences (r18, and
again in r25: first in cycle 182 at ``filtered0`` of lane 4 of list 0). The revised layout gives
50, first in cycle 88 at lane 4 of list 1. The 1.06 GHz grade's two copies gave none, as on its
1.2 layout. The item is a 'tool:' row for ``maracas-1g20-eco1`` beside the base grade's, with
the same stand-ins: sign-off's equiv check of the revised netlist against the revised
synthesis, ``make eco-equiv`` (the revised synthesis equal to the patched RTL, both grades), and
the revised bench on the revised netlist in sign-off's gatesim check and ``make eco-gate-bench``.

How the layout change was made
------------------------------

The stage (``flow/eco.tcl``, entered by tools/eco.mk) reads the grade's release 1.2 routed
database, frees the spare inputs that the mapping uses from their tie nets, connects the
mapping, and routes what changed in the layout tool's edit session on M2 and M3. The tries
below set its form. The first three were judged by the routing pieces that the revised DEF adds
or takes off on each layer, the others by the GDS layers that differ from release 1.2's
(``make eco-masks``):

=====================================================  ===================================
Try                                                    Layers that differ
=====================================================  ===================================
edit session alone, 1.06 GHz, layers M2 to M7          V1 to M7 (branches on high layers)
changed nets restricted to M2 and M3                   M4 to M7 removed (nets rerouted)
global layers M2 and M3, tie nets left to the session  V3 and M4 (tie nets pruned)
tie nets cut and held as fixed wiring, 1.06 GHz        V1, M2, V2, M3
the same, 1.20 GHz, first mapping                      V1 to M7 (40 neighbours moved)
1.20 GHz, taps moved off high trunks                   V1 to M4 (one M4 jog moved)
1.20 GHz, OAI22 pairs swapped                          V1, M2, V2, M3
=====================================================  ===================================

Setting the clock layers to M2 and M3 as well made the detailed router take its top layer from
them and route anew every net with wire above it (13,000 nets, 66,000 markers), so only the
signal layers are set. With the tie nets left in the session, its incremental global route
pruned their dead-end branches, an M4 bridge in each group among them; putting the cut wires
back after routing gave 20 shorts, so they are held as special wiring while the router works
and written back after it. In the 1.20 GHz grade the first mapping took ``_3030_`` from its M7
trunk over the sequencer group, busy and the core reset 33 um to cover11 on M4 to M6, and its
110 um HOLD wire on M2 and M3 through the lane reads at the south edge displaced 40 nets there;
cover12, the ring group's AOI21 and XOR2, and swapped OAI22 pairs kept everything on M2 and M3.
Every layout came out of the stage with no router marker, no wiring fault but the tie nets' dead
ends at freed pins, and no DRC marker of the router's own check.

Figures
-------

Sign-off's figures of r21 and r22 beside release 1.2's (r17 and r18), with the project's checks
on each (``make eco-signoff-checks``):

=================================  =============  =============  =============  =============
Figure                             1.06 GHz, 1.2  1.06 GHz, rev1 1.20 GHz, 1.2  1.20 GHz, rev1
=================================  =============  =============  =============  =============
setup slack at SS, ps              +43.6          +43.6          +21.9          +22.0
hold slack at FF, ps               +15.4          +15.4          +12.7          +12.7
least stage (check-timing), ps     S6 +43.6       S6 +43.6       S4 +27.0       S4 +27.0
new paths, setup at SS, ps         n/a            +324.7         n/a            +216.5
new paths, hold at FF, ps          n/a            +34.1          n/a            +34.2
crossing of the new bit, setup ps  n/a            +729.8         n/a            +604.4
cells added, removed, resized,     n/a            0, 0, 0, 0     n/a            0, 0, 0, 0
moved
nets rerouted                      n/a            35             n/a            31
masks differing from 1.2           n/a            V1 M2 V2 M3    n/a            V1 M2 V2 M3
spares used                        0              16             0              14
wire length, um                    290,401        290,770        298,979        299,376
power at TT on the workload, mW    78.1           78.1           85.7           85.7
IR drop VDD, VSS, %                0.88, 1.14     0.88, 1.14     1.03, 1.23     1.03, 1.23
port registers from the mean, ps   23.6           23.6           20.4           20.4
models against the block, ps       -2.1           -2.1           -2.0           -2.0
abstract (LEF)                     n/a            equal to 1.2   n/a            equal to 1.2
mutants, all and control           29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
=================================  =============  =============  =============  =============

The new paths' setup is the worst through any pin that the revision connects (``make
eco-paths``, on each run's parasitics): in both grades from ``sequencer.state[1]`` through busy
into ``snapshot_held``. The least hold is the used flops' own feedback. The crossing from
``snapshot_held`` to ``status_held`` has a max-delay bound of one core period and no hold check.
Every project check passed on both layouts: IR share, SLVT share, floorplan with the revision's
mapping, scan shift, stage slack, port clocks, template path, SS and FF models, abstract pins,
interface slack, the GDS digest and layer comparison, the spare lists (runs/spares_eco1.txt,
runs/spares_1g20_eco1.txt) and the abstract comparison. Both mutant survivors are release
1.2's: the inverted write clock of a template RAM, and ``capture`` inverted as the condition of
``snapshot_templates``, which updates that field between captures, a hold of the snapshot's
stability that zero-delay simulation cannot see.

The bench
---------

``make eco-gate-bench`` ran the revised bench's held and registers runs on each revised netlist
(Verilator, every flop from a random value): both pass on both grades (bench patch of 942ce31).
On release 1.2's netlists the same runs fail on the ID check and on bit 3 (tb/test_plan.rst,
section Metal revision 1). The bench patch of 4170efe adds the cases from the design review,
which the clean checkouts r23 and r24 ran in sign-off's bench and gatesim checks;
``make eco-short-reset`` shows the known fault MR-01 (design review), which fails as expected.

DRC windows
-----------

Each sign-off run draws 70 of the die's 350 windows of 9.72 um, and ``--seed N`` draws others.
``make drc-windows`` with ``--changed`` (scripts/eco_changes.py's list of the routing pieces that
the revision adds or takes off) lists the windows that hold a changed piece and the first draw
that reached each. No draw had a judged marker.

=============  ==================================================  ========  =====================
Layout         Draws                                               Distinct  Changed windows drawn
=============  ==================================================  ========  =====================
1.06 GHz rev1  r21's and seeds 2, 3, 4, 6, 9 and 11 to 18 (14)     210       14 of 21
1.20 GHz rev1  r22's and seeds 2, 3, 5, 7, 8, 9 and 11 to 19 (16)  222       20 of 26
=============  ==================================================  ========  =====================

Seeds 2 to 10 drew the same windows on the revised layouts as on release 1.2's, so the seeds
that had reached changed windows there were drawn first. The windows that no draw reached:

- 1.06 GHz: columns 18, 25, 26, 27, 30, 32 and 33 of row 9 (x from 174.96 um, the north edge),
  each holding one to five pieces of the 150 um HOLD wire on M2, and 23 pieces at cover20 in
  column 18.
- 1.20 GHz: columns 22 (row 1), 31 (row 3), 32 (rows 0, 1 and 3) and 33 (row 0), that is
  x 213.84 to 230.04 um and 301.32 to 330.48 um from the south edge to y 38.88 um, holding one to
  six pieces each of the HOLD wire and of the wires between cover11 and the ring group.

The deck therefore has not checked these windows of the revision; the router's own check and
sign-off's routing check, which cover the whole die, found nothing there.

Release 1.2 from the head
-------------------------

The head builds release 1.2's layouts byte for byte: in the clean checkouts r23 and r24 the
grades' release 1.2 GDS had the sha256 29ca055d4cfa7b6f9b437b21b0a60b876de975fea407f2b89bf3dd53c62df0ee
(1.06 GHz) and cdf70abb4824f1220abe6b1a818569d93fb613978c3b0a18e66976edd4f7d3c0 (1.20 GHz), the
release list's digests. The revised GDS had 7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4
(1.06 GHz) and b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4 (1.20 GHz), as
in r21 and r22, and differ from release 1.2's on V1, M2, V2 and M3 only.

CI
--

``bash .ci/run`` on a fresh clone of commit df3fe20 (later commits change documents and records),
with an empty HOME, exited 0 in 409 s on this machine: the function checks of release 1.2, the
revised bench on the patched RTL through sign-off's lock, design and bench checks, both grades
through placement with their checks and early sign-off, and the bad-input cases, among them the
revised bench's new cases on the unpatched RTL, which fail as they must. The landing's own CI
result is not known at the time of writing.

Not checked or open
-------------------

- The 1.20 GHz revision's ``rtl`` random item (tool row, above).
- DRC on windows that no draw reached (above).
- Core resets shorter than four ring cycles are not seen by ``STATUS`` (design review MR-01),
  a fault since release 1.0 that needs a base-layer change.
- The two used flops are off the scan chains, so the new logic is tested by function only, and
  its test coverage was not measured.
- The crossing of the new bit rests on the qualified structure that sign-off checks in
  ``func``; in ``shift`` it is listed as other, by its reason.
