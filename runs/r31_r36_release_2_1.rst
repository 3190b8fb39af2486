Release 2.1 (runs r31 to r36)
=============================

Release 2.1 is metal revision 1 of base-layer revision 2: ``ERROR`` bit 7, a sticky core-reset
flag, and ``ID`` ``32'h4D41_0201``, made in both grades from spare cells of the ring's group on
release 2.0's routed layouts, in V1, M2, V2 and M3 alone (the specification, section Metal
revision 1 of base-layer revision 2; the integration notes, section Metal revision 1 of base 2).
The RTL and bench changes are eco/rtl.patch and eco/tb.patch, applied to copies in the build
folder, so the head still builds release 2.0.

- r31 and r32: a fresh clone of commit 39ba192 (release 2.0's records; its build and sign-off
  files are those of 9782104, and no later commit changes a file that release 2.0's layouts or
  sign-off read) beside the project's lock, with an empty build folder, ran ``make signoff
  RUN=r31`` and ``make release``, then ``make signoff GRADE=1g20 RUN=r32`` and ``make release
  GRADE=1g20``, one after the other, on 8 cores (1,480, 680, 1,629 and 730 s). This is also the
  1.06 GHz grade's 'tool:' row tried again.
- r33 and r34: ``signoff run signoff/maracas-eco1.toml -j 8 --record`` (746 s) and the same for
  ``signoff/maracas-1g20-eco1.toml`` (665 s), on the revised layouts of commit 2440cac (mappings,
  layout stage and configurations) with the bench of 7df3a0c, one after the other, then ``make
  eco-signoff-checks`` for each grade. The 1.06 GHz grade's checks first stopped at the floorplan
  check, which took the stitched spare flop for an unlisted one; commit 81b94da mends that check
  and the checks passed when run again. The rows in runs/signoff.csv and the pending row were
  committed in 706e3b8.
- r35 and r36: a fresh clone of commit 706e3b8 beside the lock, with an empty build folder, ran
  ``make eco-signoff`` and ``make eco-release`` (r35), then the same with ``GRADE=1g20`` (r36), one
  after the other, on 8 cores. Each ``make eco-signoff`` builds the grade's release 2.0 layout
  from the head, the patched sources, their synthesis, the layout change, its GDS and views, runs
  sign-off and the project's checks.
- DRC draws: ``signoff run CONFIG -j 4 --only drc --seed N`` on each revised layout, two or three
  side by side, seeds 2 to 15 (1.06 GHz) and 2 to 11 (1.20 GHz).

Verdicts
--------

::

    r31  1.06 GHz 2.0, make signoff:      SIGNOFF OPEN maracas (not signed off): 29 passed; open: rtl;
                                          not applicable: frozen, antenna, levels, faults
    r31  1.06 GHz 2.0, make release:      SIGNOFF FAIL maracas (not signed off): 29 passed; failed: rtl;
                                          not applicable: frozen, antenna, levels, faults
    r32  1.20 GHz 2.0, make signoff:      SIGNOFF PASS maracas-1g20: 30 passed; not applicable: frozen,
                                          antenna, levels, faults
    r32  1.20 GHz 2.0, make release:      SIGNOFF PASS maracas-1g20: 30 passed; not applicable: frozen,
                                          antenna, levels, faults

    r33  1.06 GHz rev1, --record:         SIGNOFF PASS maracas-eco1: 30 passed; not applicable: antenna,
                                          levels, faults, record
    r34  1.20 GHz rev1, --record:         SIGNOFF FAIL maracas-1g20-eco1 (not signed off): 29 passed;
                                          failed: rtl; not applicable: antenna, levels, faults, record

    r35  1.06 GHz rev1, make eco-signoff:  SIGNOFF PASS maracas-eco1: 31 passed; not applicable:
                                          antenna, levels, faults
    r35  1.06 GHz rev1, make eco-release:  SIGNOFF PASS maracas-eco1: 31 passed; not applicable:
                                          antenna, levels, faults
    r36  1.20 GHz rev1, make eco-signoff:  SIGNOFF OPEN maracas-1g20-eco1 (not signed off): 30 passed;
                                          open: rtl; not applicable: antenna, levels, faults
    r36  1.20 GHz rev1, make eco-release:  SIGNOFF FAIL maracas-1g20-eco1 (not signed off): 30 passed;
                                          failed: rtl; not applicable: antenna, levels, faults

``record`` passed in r35 and r36 against the rows of r33 and r34; r36's ``rtl`` item gave the same
51 differences from cycle 280 as r34. r35 took 1,690 and 812 s, r36 1,843 and 807 s.

r31 gave the 1.06 GHz grade of release 2.0 the same 51 differences from cycle 255 as r27 and r29,
so its 'tool:' row stands. r34 ran before the 1.20 GHz revision's pending row existed::

    FAIL  rtl          6 of 7 items passed, 645 s
            fail random: 51 differences from the RTL in 64 random runs of 20000 cycles:
            read_list[1].interp_lane[4].interp.filtered0[4] in cycle 280,
            read_list[1].interp_lane[4].interp.filtered0[6] in cycle 280,
            read_list[1].interp_lane[4].interp.filtered1[13] in cycle 280, ... and 46 more

The revision keeps release 2.0's cells, places and copies, and changes only the ring. The item
passes on the 1.06 GHz revision, whose base gives 51 differences, and fails on the 1.20 GHz
revision, whose base passes, at the same interpolators of list 1's lane 4 that copies of
``lane_phase`` registers feed. Whether the random runs differ therefore follows the netlist as a
whole and not the change, which lies far from the lanes. The item is a 'tool:' row for
``maracas-1g20-eco1`` beside release 2.0's 1.06 GHz row, with the same stand-ins: sign-off's equiv
check of the revised netlist against the revised synthesis (passed in r33 and r34), ``make
eco-equiv`` (the revised synthesis equal to the patched RTL, both grades, passed on the builds of
r33 and r34), and the revised bench on the revised netlist in sign-off's gatesim check. No copy
was dropped and no reset added. The target that the 1.20 GHz revision signs off like its base is
therefore missed.

How the layout change was made
------------------------------

The stage (``flow/eco.tcl``, entered by tools/eco.mk) reads the grade's release 2.0 routed
database, frees the spare inputs that the mapping uses from their tie net, connects the mapping
and routes what changed in the layout tool's edit session on M2 and M3, with the tie net held as
fixed wiring. The tries below set its form, judged by the router's markers and by sign-off's
frozen check (``--only`` runs):

=====================================================  ===========================================
Try                                                    Result
=====================================================  ===========================================
first mappings, tie net kept but for the cuts onto     1.06 GHz: 5 router markers on M2 at the
freed pins                                             flag's flop and an AO22, pins hemmed in by
                                                       the tie net's stubs; 3 with the other flop
the tie net's M2 and M3 pieces and V2 cuts that lead   0 markers in both grades
only to freed pins taken off (M4 and above, and the
M3 under V3 cuts, kept)
frozen check, first mappings                           1.06 GHz: V3 and M4 changed on the chain net
                                                       that lost its M4 branch and on a moved
                                                       neighbour; 1.20 GHz: an M4 patch of the scan
                                                       enable that the flop's SE joined
1.06 GHz chain link on M3 and below, 1.20 GHz SE from  1.06 GHz: 3 nets changed on V3 and M4 (a
a scan enable on M2 and M3 alone                       clock leaf, the scan enable, a neighbour),
                                                       then 1 with the old scan enable net
1.06 GHz final NOR2 in the flop's row                  frozen passes in both grades
=====================================================  ===========================================

Both final layouts came out of the stage with no router marker, no wiring fault but the tie
net's dead ends at freed pins (two in the 1.06 GHz grade), and no DRC marker of the router's own
check. The edit session's global route reported 4 (1.06 GHz) and 2 (1.20 GHz) gcell edges over
their adjusted capacity, all with free tracks.

Figures
-------

Sign-off's figures of r33 and r34 beside release 2.0's (r27 and r28), with the project's checks
on each (``make eco-signoff-checks``):

=================================  =============  =============  =============  =============
Figure                             1.06 GHz, 2.0  1.06 GHz, 2.1  1.20 GHz, 2.0  1.20 GHz, 2.1
=================================  =============  =============  =============  =============
setup slack at SS, ps              +31.1          +31.1          +21.9          +21.9
hold slack at FF, ps               +15.0          +15.0          +12.5          +12.5
least stage (check-timing), ps     S4 +37.1       S4 +37.1       S3 +26.5       S3 +26.5
new paths, setup at SS, ps         +261.4         +664.2         +199.0         +546.7
new paths, hold at FF, ps          +18.5          +20.1          +17.9          +20.7
cells added, removed, resized,     n/a            0, 0, 0, 0     n/a            0, 0, 0, 0
moved
nets rerouted (frozen check)       n/a            29             n/a            30
masks differing from 2.0           n/a            V1 M2 V2 M3    n/a            V1 M2 V2 M3
spares used                        0              12             0              12
scan flops, chain 0                7,227, 123     7,228, 124     7,223, 123     7,224, 124
wire length, um                    287,948        288,058        299,060        299,196
power at TT on the workload, mW    78.1           78.1           86.0           86.0
IR drop VDD, VSS, %                1.07, 1.04     1.07, 1.04     0.77, 0.93     0.77, 0.93
port registers from the mean, ps   24.4           24.4           17.2           17.2
models against the block, ps       2.4            2.4            4.8            4.8
abstract (LEF)                     n/a            equal to 2.0   n/a            equal to 2.0
coverage; mutants all, control     100%; 29, 20   100%; 29, 20   100%; 29, 20   100%; 29, 20
=================================  =============  =============  =============  =============

Release 2.0's new-path figures are ``make new-paths`` (the registers that 2.0 added); release
2.1's are ``make eco-paths``, the worst through any pin that the revision connects, on each run's
parasitics. The worst setup in both grades is the crossing from ``snapshot_reset`` into the flag,
under its bound of one core period; every other new path is a ring path with more than 4 ns to
spare. The least hold is the chain link into the flag's SI in ``func``; sign-off's slack check
times it in ``shift`` too. From ``make eco-paths`` of r33 (build/eco1/checks/paths)::

    SS  through  spare_ring_aoi21_0/A2   664.2  ring.snapshot_reset$_DFFE_PP_/QN  spare_ring_sdfh_0/D
    SS  through  hold6489/A             4088.2  ring_in_hop[3]                    ring.ring_out_data[7]$_DFF_P_/D
    FF  through  spare_ring_sdfh_0/SI     20.1  ring.status_blocks[2]$_DFFE_PP_/QN spare_ring_sdfh_0/SI
    FF  from     spare_ring_sdfh_0        26.0  spare_ring_sdfh_0/QN              ring.status_cycles[7]$_DFFE_PP_/SI Every project check passed on both layouts: IR share, SLVT share (0%
and 3.7%), floorplan with the revision's mapping and chain list, scan shift (chain 0 of 124 flops
returns the bits as shifted in), stage slack, port clocks, template path, SS and FF models (and the TT model, run on these layouts with commit 53fc51a's check: within
2.0 and 4.4 ps),
abstract pins, interface slack, the GDS digest and layer comparison, the spare lists
(runs/spares_eco1.txt, runs/spares_1g20_eco1.txt) and the abstract comparison with release 2.0's
LEF. The scan check run with release 2.0's chain list on the revised 1.06 GHz layout fails, chain
0 returning 128 of 256 bits wrong, as it must.

The bench
---------

The revised bench (eco/tb.patch, 24 hunks, tb/test_plan.rst, section Metal revision 1 of
base-layer revision 2) adds the reset-flag run and checks bit 7 in every ``ERROR`` read of the
other runs; eco/design.json has twelve runs, 12.6 s at 943 ps and 14.3 s at 833 ps in Verilator.
``make eco-bench`` passes in both simulators at both periods, and ``make eco-bench-case`` sees the
reset-flag run fail with 135 mismatches and the registers run with 17 on release 2.0's RTL. Polling
``ERROR`` every 9 and every 10 ring cycles saw every one of the 52 core resets of the minimum at the
16 start phases of the short-reset run, 6 to 17 of which a poll of ``STATUS`` at the same interval
missed. Bit 7 read 0 at most 3.3 ring cycles after ``rst_n`` fell (3.1 at 833 ps), always at
least a ring cycle before bit 1 first read 1. Every clear served while bit 1 read 1 left bit 7
set, and every clear served after bits 1:0 read 00 cleared it.

The ring-level testbench (eco/ring_tb.patch, ``make eco-check-ring``) runs the revised ring with
five synchronizer models, two of them with only the report's or only the toggle's synchronizer
taking three cycles, and a second ring driven alike and read at ``ERROR`` whenever the first reads
``STATUS``, so that bit 7 is compared with bit 1 of the same ring cycle. All ten runs pass;
``make eco-check-ring-case`` sees release 2.0's ring fail, and four hand mutants of the flag
(tests/cases/ring_flag_mutant_*.patch), which the whole-chip bench cannot see, fail it in
``make eco-ring-mutant-cases``. The second of them is seen only with a model in which the report's
synchronizer is late.

DRC windows
-----------

Each sign-off run draws 70 of the die's 350 windows of 9.72 um, and ``--seed N`` draws others.
``make drc-windows`` with ``--changed`` (scripts/eco_changes.py's list of the 454 and 460 routing
pieces that the revisions add or take off) lists the windows that hold a changed piece and the
first draw that reached each. Every draw passed, with no judged marker.

===============  ===========================================  ========  =====================
Layout           Draws                                        Distinct  Changed windows drawn
===============  ===========================================  ========  =====================
1.06 GHz rev1    r33's and seeds 2 to 15 (15)                 219       4 of 4
1.20 GHz rev1    r34's and seeds 2 to 11 (11)                 210       4 of 4
===============  ===========================================  ========  =====================

The changed windows are columns 33 and 34 of rows 3 to 5 in the 1.06 GHz grade (x from 320.76
um, y 29.16 to 58.32 um, the ring group at the east edge), first reached by r33's draw and seeds 2,
4 and 13, and column 34 of rows 3 to 6 in the 1.20 GHz grade, first reached by r34's draw and
seeds 3 and 5. Release 2.0's draws (r27 with seeds 2 and 3, r28 with seed 2) had reached 138 and
108 windows.

Release 2.0 from the head
-------------------------

The clean checkouts rebuilt release 2.0's layouts with the release list's digests: sha256
5b66e526c3afb069343823a350100c57e49bd6ce421920f68abf07d50a3f5c61 (1.06 GHz, r31 and r35) and
dc76926736886100d9916af1b32a75f39699fb62df80da8b40c88f7620c81a09 (1.20 GHz, r32 and r36). The
revised GDS had e8ef07365c78893cb505eb918f1d4c11e0a69b91e3b13410fa938fb5c374789c (1.06 GHz) and
df965d3d9af31eef8a26a9e5112979b06cc2c4a921c2d2382160c80358bc276a (1.20 GHz) in r35 and r36, as
in r33 and r34, and differ from release 2.0's on V1, M2, V2 and M3 only.

CI
--

``bash .ci/run`` on a fresh clone of commit 235d8da with an empty HOME exited 0 in 1,384 s on this
machine, run beside r36 and DRC draws: release 2.0's function checks, the revised bench with
mutants and coverage and both ring-level testbenches, both grades through placement with their
checks and early sign-off, and the bad-input cases. The landing's own CI result is not known at
the time of writing.

Not checked or open
-------------------

- The 1.20 GHz revision's ``rtl`` random item (tool row, above), and release 2.0's 1.06 GHz one.
- DRC on the 131 and 140 windows of the die that no draw reached; every changed window was
  reached.
- Power and IR drop are estimates, as in release 2.0.
- The whole-chip bench cannot see a fault of bit 7 that lasts one ring cycle, since the ring port
  serves one read a cycle; the ring-level testbench's second ring covers that, for the ring
  module alone.
- The revised bench ran with two-cycle synchronizers in both simulators; three-cycle models ran
  only in the ring-level testbench.
