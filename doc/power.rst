Power
=====

The block's power is sign-off's figure ``power_mw``: the routed netlist with its extracted
parasitics at TT, on the activity of the bench's workload run (32 blocks of 32x32 with eight
candidates, the core clock at the grade's period), plus a fixed figure per macro that the
specification's limits add (3.0 mW for each patch RAM and 1.5 mW for each template register
file, 27.0 mW in all). The macros' Liberty views charge each clock pin its internal energy on
every edge, 1.345 pJ a toggle, whether or not the macro is enabled, so a macro whose clock runs
in every cycle draws the same power whatever it reads or writes.

Release 2.1
-----------

Runs r37 and r38 are sign-off's power check alone on release 2.1's two layouts, rebuilt from the
commit faa2a24 with their released GDS digests. scripts/power_report.py splits
each run's instance table and activity (runs/power_2_1.txt, runs/power_2_1_1g20.txt).

=================================  ============  ============
Part (mW)                          1.06 GHz r37  1.20 GHz r38
=================================  ============  ============
macros, Liberty clock pins         34.23         38.75
macros, other pins and leakage     1.90          2.04
macros, fixed figure               27.00         27.00
registers                          6.94          7.87
clock buffers                      2.36          2.98
clock gates                        0.02          0.02
logic                              5.70          7.29
``power_mw``                       78.14         85.96
=================================  ============  ============

Leakage is 1.30 mW, almost all in the macros. By unit in the 1.06 GHz grade, after the macros,
the patch read units draw 3.76 mW (mostly the three-word window registers), the interpolators
2.72 mW, the clock tree 2.36 mW, the top-level buffers 2.74 mW, the patch writers 1.28 mW and
the sequencer 1.05 mW; every other unit draws less than 0.5 mW.

Duty on the workload is the share of all cycles of the run in which a pin is high:

===============================  ==========  ==========  ==========
Macro pin (both grades)          Access      Write       Read
===============================  ==========  ==========  ==========
patch RAM ``clk`` (each of 8)    0.739       0.455       0.284
template file ``wclk`` (each)    0.018       0.018
template file ``rclk`` (each)    0.018                   0.018
===============================  ==========  ==========  ==========

(0.736, 0.453 and 0.283 at 833 ps.) Each patch beat writes both RAMs of its buffer's bank
pair, so the patch RAMs are written in almost half of all cycles. Each template file port
is used five times for a 32x32 block (160 of the run's 9,001 cycles). The existing clock gates' enable duties are 0.640 for each
list's lane clock, 0.611 for the SAD's pipeline clock, 0.455 for the patch writers' skid
entries, 0.051 for the sorter and below 0.02 for the rest.

Plan of base-layer revision 3
-----------------------------

The goal is 85% of release 2.1's figure: 66.4 mW at 943 ps and 73.0 mW at 833 ps, with the
fixed macro figure unchanged. The savings below are estimated from the duties above, with the
macros' clock-pin energy scaled by the share of cycles in which a gate opens.

=====================================  ===========  ===========  ===========================================
Measure                                Saving       Saving       Cost and check
                                       1.06 GHz     1.20 GHz
=====================================  ===========  ===========  ===========================================
Gate on each patch RAM's clock pin,    5.96 mW      6.82 mW      Eight gates and eight clock buffers. The
enabled by its read or write enable                              enable reaches the gate's clock pin, which
(the macro's ``ce_in``)                                          is ahead of the RAM pin by the gate and
                                                                 buffer delay (about 80 ps), so the enable
                                                                 has that much less slack than the same net
                                                                 at ``ce_in``. Checked by
                                                                 sign-off's clock-gating setup and hold, and
                                                                 by the bench in every run.
Gates on each template file's write    11.21 mW     12.69 mW     Four gates and four buffers. The write
and read clocks, each by its own                                 enable comes from the template skid's
enable                                                           output and the slot count, so it is the
                                                                 tightest of the new enables.
Stage gates on the interpolators:      about        about        Four gates. The first filter's registers
the first filter loads on the          0.2 mW       0.2 mW       then hold outside valid groups, so they
group's valid, the second filter on                              never load rows or phases left from an
the next stage's valid                                           earlier block or from power-up.
Gated clocks for idle units (the       not taken    not taken    The sequencer and the template queue draw
sequencer, the template queue) and                               1.47 mW together (1.67 mW), and the window
a gate per window register                                       registers shift on every cycle of an
                                                                 evaluation, so that a finer gate saves at
                                                                 most 0.4 mW against a new proof of the
                                                                 window for every block size.
Operand isolation of the SAD and       not taken    not taken    Logic switching is 3.8 mW in all, spread
the interpolators                                                over the data path, and isolation adds
                                                                 gates on the S3 to S6 paths.
=====================================  ===========  ===========  ===========================================

The gates add about 0.2 mW of their own (the gates' and buffers' clock pins toggle on every
cycle), so the estimate is about 61 mW at 943 ps and 66.5 mW at 833 ps. Every gate has its
test enable on ``scan_en``, so in shift mode every clock runs as before. The RAMs' models and views hold their read data while the
clock is stopped, as they do with ``ce_in`` low, so no consumer of read data sees a change.
