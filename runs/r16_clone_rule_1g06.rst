The 1.06 GHz grade cloned by placed timing (run r16)
====================================================

Release 1.0 copied every register whose loads reach two lane groups: 56 copies, at +95 to +294 ps
of routed slack. From commit 19a445d the 1.06 GHz grade takes the rule of the 1.20 GHz grade, a
copy only where the register's output slack at global placement is under a limit and its loads
spread over more than 10 um, with the limit chosen for 943 ps. The limit is the most that the
tree, repair and routing were seen to take from a lane-group register between global placement
and sign-off: ``lane_phase_across[2]`` of list 0 went from +67.6 ps placed to +21.5 ps routed in
the 1.20 GHz grade (run r10), so 46.1 ps, rounded up to 50 ps. The 1.20 GHz grade keeps its
25 ps, with which every register that it kept ended at +21.5 ps or more.

Run r16 is ``make pnr`` at commit 19a445d (8 threads, 83 s), before the spare cells, and three
partial sign-off runs on it with signoff 1.6d: ``--only rtl``, ``--only equiv`` and ``--only
slack,clocks,electrical``, each with ``-j 4`` and a folder of its own.

Copies
------

Of the 64 registers that reach two lane groups, the least placed slack was +38.6 ps, and two
are under 50 ps:

================================================  =========  =====  =================
Register                                          Placed ps  Loads  Spread before, um
================================================  =========  =====  =================
``read_list[1].patch_read.lane_phase_across[0]``  +38.6      216    27.7
``read_list[1].patch_read.lane_phase_across[1]``  +49.3      224    27.3
================================================  =========  =====  =================

Each got one copy for lanes 4 to 7 of list 1, with 12 buffers and inverters copied in front of
its loads, and the larger side of the load boxes fell to 15.5 um on average and 17.7 um at most.
The other 62 were kept with their slack and reason (clone_candidates.tsv of the placement
stage).

Sign-off on this layout
-----------------------

::

    PASS  equiv        6 of 6 items passed, 27 s
    PASS  electrical   13 of 13 items passed, 181 s
    PASS  slack        36 of 36 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 581 s
    figures: period_ns=0.943 setup_slack_ns=0.011839 hold_slack_ns=0.015704
    OPEN  rtl          6 of 7 items passed, 73 s
          fail random: 14 differences from the RTL in 64 random runs of 20000 cycles:
          read_list[1].interp_lane[4].interp.prediction[0] in cycle 130, ... and 9 more

The worst setup path, +11.8 ps, runs from ``tpl_data[83]`` into the template queue's skid
register through the input buffer and four hold buffers (HB4, HB1 and two HB3). Release 1.0 read
+36.9 ps on a lane difference of the SAD. The spare cells that followed moved the placement
again (runs r13 and r14).

Why the copies of the 1.20 GHz grade pass ``rtl`` and these do not
-------------------------------------------------------------------

Before the run, the registers that each set of copies feeds were worked out from the RTL and the
netlists, with when they are loaded. Every register below is clocked by its list's lane clock,
which the lane gate opens while an evaluation is issued, read or in the lanes, and none has a
reset. ``slot_*`` registers take the evaluation's phases, ``align_*`` take ``slot_*`` one lane
edge later, and then:

- ``lane_row0``, ``lane_row1`` and ``lane_phase_along`` are loaded on the same lane edge, and
  ``filtered0`` and ``filtered1`` take their product on the next one. ``lane_phase_along``
  selects between a lane's sample and its neighbour, so it changes ``filtered`` only where the
  two differ.
- ``lane_phase_across`` is loaded one lane edge after ``lane_phase_along``, on the edge that
  loads ``filtered``, and ``prediction`` takes their product on the next one. It selects between
  ``filtered0`` and ``filtered1``.

A copy has its original's cell, D net, clock gate and clock edge in every layout here, so from the
first lane edge after the start of a run both hold the same value. A copy can only make a
difference if it starts from a value other than its original's, and then only at the registers
that it feeds, on that first lane edge. The proof leaves every lane's ``filtered0``,
``filtered1`` and ``prediction`` to the random runs in all three layouts.

=============  ======  ==========================  ============================  ========================
Layout         Copies  Registers copied            Registers fed                 Random runs
=============  ======  ==========================  ============================  ========================
1.06 GHz, r15  56      ``lane_phase_along`` (8),   ``filtered0``, ``filtered1``  77 differences, from
                       ``lane_phase_across`` (8),  and ``prediction`` of         cycle 48, first at
                       the lane-4 samples of       lanes 4 to 7 of both lists    ``filtered0`` of lane 4,
                       ``lane_row0`` and                                         list 0
                       ``lane_row1`` (40)
1.20 GHz, r15  7       ``lane_phase_along``        ``filtered0`` and             none
                                                   ``filtered1`` of lanes 4
                                                   to 7 of both lists
1.06 GHz, r16  2       ``lane_phase_across[0:1]``  ``prediction`` of lanes 4     14 differences, from
                       of list 1                   to 7 of list 1                cycle 130, all at
                                                                                 ``prediction``
=============  ======  ==========================  ============================  ========================

So the random runs find a difference behind copies of the across phase and of the lane rows,
and none behind copies of the along phase, each at the registers that those copies feed. The
differences come at cycle 48 or 130, when a run's first evaluation opens the lane clock, not at
the start. Where the along phase's copies differ from their originals at that edge, their effect
on ``filtered`` is the rows' sample less their neighbour, which is zero where the rows hold
equal values; the across phase's effect on ``prediction`` is ``filtered1`` less ``filtered0``.
Which start values the check's runs give a copy and the rows at that edge is not shown in the
check's files (``rtl/points.txt`` and ``report.json`` give the unproved points and the first
five differences), so the cause stays unconfirmed. The copies are sound: sign-off's equiv check
proves every register of this routed netlist, copies included, equal to the synthesized
netlist, and ``make equiv`` proves that equal to the RTL.

The two copies are kept, because the grade's placed timing calls for them, and no reset was
added. On this layout the ``rtl`` item stayed open.

Afterwards
----------

The spare cells then changed the placement around the same two copies (runs r13 and r17). On
the layout with spares, the whole sign-off run r17 read the ``rtl`` item as passed, with 0
differences in the 64 random runs, although the same two registers were copied at the same step,
for the same lane group, with the same D nets and clock gate as here. So whether the random runs find a
difference behind a copy depends on more than which register is copied and what it feeds, and
the comparison in the table above does not explain the outcome. The item's pending row was
removed, because the released layout passes it.
