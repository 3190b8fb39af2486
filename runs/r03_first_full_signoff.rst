First whole sign-off run
========================

The sign-off command ran whole (``signoff run signoff/maracas.toml``, 6 cores, 30 minutes) on
a copy of the routed layout that the flow made shortly before its scripts were committed in
6edccd1, before the outline was made
3.5:1 at the die and before register cloning. Every check passed except ``record``, which needs a recorded run of the figures in runs/signoff.csv::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for maracas: run once with --record

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, SS                   +41.5 ps
hold slack, FF                    +5.1 ps
clock skew, clk                   44 ps
registers on port paths           within 17 ps of the mean arrival
clock-pin slew at TT              35.7 ps (limit 60)
placed cells                      35,318
utilization                       55.4%
router violations                 0
DRC                               0 judged markers (68 of 340 windows)
IR drop at the M8 feed points     VDD 0.84%, VSS 1.16% (estimate)
power                             77.8 mW (estimate)
mutants caught                    28 of 30, and 19 of 20 in control logic
coverage                          lines and branches above 90%
================================  ==========================================

The power and the drop rest on the macros' typical-only Liberty views and on the macro power
of the specification, so both are estimates. The DRC deck ran on 68 of the die's 340 windows,
drawn by the command; the rest of the die was not checked in this run. Of the deck's markers,
24,602 lie in 11 rules that stock blocks break too, which the command does not judge.

The two surviving mutants are listed in the test plan with the reason why no port shows them.
The ``rtl`` check proved 22,764 of 23,305 compare points and left 541, the interpolators' first
filter registers, to 20,000 random cycles, as the command does where a proof is incomplete.

What followed: the die was made 3.5:1 (the slot's aspect), and the registers that feed more
than one lane group were cloned from placed timing, as the specification asks.

The run's verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  crossings    6 of 6 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  parasitics   3 of 3 items passed, 333 s
    PASS  electrical   13 of 13 items passed, 333 s
    PASS  slack        36 of 36 items passed, 335 s
    PASS  corners      11 of 11 items passed, 335 s
    PASS  bench        13 of 13 items passed, 833 s
    PASS  coverage     6 of 6 items passed, 847 s
    PASS  routing      6 of 6 items passed, 1052 s
    PASS  macros       11 of 11 items passed, 1053 s
    PASS  power        4 of 4 items passed, 1056 s
    PASS  exceptions   3 of 3 items passed, 1286 s
    PASS  clocks       16 of 16 items passed, 1287 s
    PASS  constrained  19 of 19 items passed, 1288 s
    PASS  sdc          23 of 23 items passed, 1291 s
    PASS  rtl          7 of 7 items passed, 1418 s
    PASS  gatesim      18 of 18 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 1784 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_block_cycles=256 bench_latency_cycles=17 synth_cells=28222 die_area_um2=33480 core_area_um2=31614 cell_area_um2=5560 wire_length_um=2.7652e+05 power_mw=77.836 period_ns=0.943 setup_slack_ns=0.041481 hold_slack_ns=0.00505 timed_endpoints=32034 exceptions=8 excepted_endpoints=288 max_delays_ns=0.943
    SIGNOFF FAIL maracas (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
