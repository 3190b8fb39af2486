Release 1.0 from a clean checkout (run r08)
===========================================

A fresh clone of commit 52c2f0c, with no build folder, ran ``make signoff RUN=r08``: synthesis,
the layout stages, the GDS and picture, the hand-off views, the whole sign-off run (8 cores)
and then the project's own checks on its report, parasitics and voltages, 24 minutes in all.
``make release`` then ran the sign-off command with its release bars on the same checkout.
The layout is byte for byte that of runs r06 and r07, because every stage runs at a fixed
thread count and seed.

Verdicts::

    make signoff:  SIGNOFF OPEN maracas (not signed off): 29 passed; open: rtl; not applicable:
                   frozen, antenna, levels, faults
    make release:  SIGNOFF FAIL maracas (not signed off): 29 passed; failed: rtl; not
                   applicable: frozen, antenna, levels, faults

The release bars allow no open item, so the pending row does not hold there and ``rtl`` fails;
it is the same item that ``make signoff`` reads as open. The one open item is the ``rtl``
check's random runs, which start each copy of a cloned
register from a value of its own (signoff/pending, runs/r07_routed_signoff.rst). Every
project check that ``make signoff`` runs passed: four-state reset, latency, IR share, SLVT
share, floorplan, scan shift, stage slack, port clocks, template path, clone report, offset
checker, SS and FF models against the routed block, abstract pins, and the drop map.

=================================  ===============================================
Figure                             Value (run r08)
=================================  ===============================================
die, core                          340.20 x 97.20 um (33,067 um2), 335.88 x 92.88 um
starting utilization               52.1%
setup slack, SS, func              +36.9 ps (S6, SAD lane difference into the total)
least stage                        S6 +36.9 ps, then S4 +38.1 ps
hold slack, FF                     +12.6 ps
IR drop                            VDD 0.68%, VSS 1.15% (estimate)
cells                              28,222 synthesized, 36,794 placed
power, TT, workload                78.0 mW (estimate)
SS model against the routed block  setup within -3.8 ps (``pat1_valid``), hold within
                                   -15.1 ps (``ring_in_data[31]``, pessimistic)
FF model against the routed block  hold within -7.6 ps (``ring_in_data[31]``,
                                   pessimistic)
=================================  ===============================================

Views built (``build/views``, not kept in the repository): ``maracas.gds`` (57.7 MB),
``maracas.lef`` (185 kB), ``maracas_SS.lib``, ``maracas_TT.lib`` and ``maracas_FF.lib``
(3.0 MB each), ``maracas.v`` (10.7 MB), ``maracas_SS.spef``, ``maracas_TT.spef`` and
``maracas_FF.spef`` (60.8 MB each, the same values), ``maracas_func.sdc`` and
``maracas_shift.sdc``.

The DRC deck ran on 70 of the die's 350 windows in each whole run. On this layout nine draws
were made (the default and seeds 2 and 3 on the identical layout of run r06, seeds 4 to 9 on
that of run r07, each ``--only drc``), all without a judged marker. Placing each window by
the shapes in its GDS file puts the draws together at about 180 distinct windows of the 350;
the draws repeat windows over the logic more often than over the macros, which cover 36% of
the die.

The model check was seen to fail on a model written with the input drivers kept: the layout
tool writes the same file with or without them, so the failing model was written by
OpenROAD's own model writer from the constraints with ``set_driving_cell`` (the command is in
the comment of the ``check-model`` target). On the layout of run r05 it failed on 56 of 64
port checks, with ``res_order[0]`` setup off by 64.6 ps; that case was not repeated on this
layout.

Worst setup path of the run, at SS in ``func`` (sign-off's timing report, abridged; ns)::

    Startpoint: sad.lanes[3].lane_difference[10]$_DFF_P_
    Endpoint: sad.total[10]$_DFF_P_
      0.2733 ^ sad.lanes[3].lane_difference[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.4121 v sad.lanes[3].lane_difference[10]$_DFF_P_/QN
      0.5996 v sad._2337_/SN (FAx1_ASAP7_75t_R)
      0.8198 ^ sad._2367_/SN (FAx1_ASAP7_75t_L)
      1.0793 ^ sad._2424_/Y (MAJx2_ASAP7_75t_R)
      1.1111 ^ sad.total[10]$_DFF_P_/D                 data arrival time
      1.1480                                          data required time
      0.0369   slack (MET)

The path is the adder tree of the SAD's eight lane differences (S6), four full adders deep,
between two registers under the same clock gate; neither end touches a macro.
