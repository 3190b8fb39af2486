Releases 3.1, 4.1 and 5.1, the repaired core reset report (runs r61 to r67)
===========================================================================

The register ring now carries the core reset report on two lines by parity and holds a clear of
``ERROR`` bit 7 off after a report that software has not read (commit 62fe9cb; the
specification, section Clocks, resets and modes). Every grade and outline was synthesized and laid
out anew from that RTL, on the floorplans, pins, power grids and feed points of releases 3.0, 4.0
and 5.0. The first layouts failed sign-off's items in three ways that came from the flow, not
from the change, and each was mended in the flow before the whole runs. One whole run then
failed on the low-profile outline's clock tree, mended by commit 7f3c029.

- Trials: layouts built at commits 62fe9cb to c3276b6 in the working build folder, judged by
  ``signoff run CONFIG -j 5 --only ...`` with an output folder of its own (items named below).
- r61 to r67: each grade and outline built in the working build folder, then ``signoff run CONFIG
  -j 8 --record`` and ``make GRADE=G OUTLINE=O signoff-checks RUN=rNN``, one whole run at a time.

What the first layouts showed
-----------------------------

The 1.06 GHz base layout of 62fe9cb passed ``design``, ``equiv``, ``rtl``, ``structure``,
``crossings`` and ``slack``, and failed one electrical item:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The placement stage had buffered ``rst_n`` (``rebuffer2599``, 795.6 ps of slack to the reset
synchronizer's first flop), and the repair after the clock tree took the buffer out with 274
others. No earlier layout had lost a port's buffer this way. From commit 3f481d9
the tree and global-route stages put back any port buffer that their repair removes, and the
routing stage stops if its routed repair leaves a port without one. The rebuilt layout put back
``rst_n``'s buffer and passed ``electrical``, but missed setup by 0.9 ps:

::

    fail setup/func/SS: -0.0009 ns (at least 0), tpl_data[23] to
         template_queue.skid.entry_slot[0].held[23]$_DFF_P_/D; 1 of 15780 endpoints miss

That is the path that release 4.0's 1.20 GHz grade mends with a threshold change of its hold
buffers on the routed database. From commit 3504f5b every layout runs that change. With it the
four layouts judged by ``--only slack,electrical`` passed, but the compact 1.20 GHz grade kept
only +5.4 ps of hold at FF, on ``tpl_data[82]`` into the skid, where the router had read +12.3 ps.
As on the low-profile outline before its correction (run r54), the register that the port
budgets count from lay about 7 ps from sign-off's. From commit c3276b6 every outline corrects the
budgets by that distance, and the routed change also gives a hold buffer of a faster threshold
on a path under 18 ps of hold the next slower one, where 15 ps of setup stays. The same layout
then read +29.8 ps of setup and +8.2 ps of hold at sign-off.

The low-profile outline's 1.06 GHz layout at 73c6f03 then failed its whole sign-off run (r65) on the
port registers' clock skew alone, every other item passing (setup +32.2 ps,
hold +5.6 ps):

::

    fail port_skew/func/SS/clk: 0.066232 ns (at most 0.04715), patch_write_0.skid.entry_slot[1].held[76]$_DFF_P_/CLK
         at 0.2421, mean 0.3083; 808 of 1812 port registers over
    fail port_skew/func/TT/clk: 0.048009 ns (at most 0.04715), ...; 17 of 1812 port registers over

The tree builder had left the registers' arrivals at the slow corner from 266.9 to 407.5 ps,
141 ps apart, with the sink clustering of release 5.0 (groups of up to 20 within 50 um), which
had given 31 ps on release 5.0's placement. The tree stage alone was run again on the same
placements with four settings, judged by its clock report:

==============================  ======================  ======================
Sink clustering                 1.06 GHz spread, ps     1.20 GHz spread, ps
==============================  ======================  ======================
up to 20 within 50 um (5.0)     141 (266.9 to 407.5)    38 (288.5 to 326.6)
up to 20 within 40 um           26 (295.3 to 320.9)     49 (308.9 to 357.5)
up to 16 within 50 um           93 (282.2 to 374.9)     not run
up to 24 within 60 um           31 (272.6 to 303.4)     34 (275.1 to 309.2)
up to 20 within 50 um, levels   141, unchanged          not run
balanced
==============================  ======================  ======================

Commit 7f3c029 takes groups of up to 24 within 60 um, and both low-profile grades were laid out
again (r66, r67). The 1.20 GHz grade's run at 73c6f03, which was under way, was stopped unfinished,
since its layout changed. A first start of r66 began before the rebuild had finished, so it read
the layout of r65 and failed on the same port skew; it was stopped and r66 was started again on
the finished layout. The trials ran at three threads and gave the same trees as the flow at
eight.

- r61 to r64: the base and compact layouts of both grades, built at 73c6f03.
- r65: the 1.06 GHz low-profile layout at 73c6f03; sign-off failed on port skew, and its project
  checks were stopped.
- r66 and r67: both low-profile layouts built at 7f3c029.

The six runs
------------

Each of r61 to r64, r66 and r67 read SIGNOFF PASS, 29 passed, with ``record`` not applicable,
since the runs wrote their rows (``frozen``, ``antenna``, ``levels`` and ``faults`` do not apply
to the block), and the project's checks passed on each.

================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                            r61 3.1         r62 3.1         r63 4.1         r64 4.1         r66 5.1         r67 5.1
                                  1.06 GHz        1.20 GHz        1.06 GHz        1.20 GHz        1.06 GHz        1.20 GHz
================================  ==============  ==============  ==============  ==============  ==============  ==============
setup at SS, ps                   +23.0           +21.8           +32.1           +29.8           +45.2           +26.2
hold at FF, ps                    +14.4           +10.4           +15.9           +8.2            +10.2           +13.1
least pipeline stage, ps          S3 +39.4        S4 +27.3        S4 +32.1        S3 +48.9        S3 +45.2        S6 +29.8
RAM gate enable slack, ps         +125.5          +152.5          +106.8          +141.4          +188.2          +65.8
power on the workload, mW         60.84           66.90           61.30           66.91           78.97           86.75
IR drop VDD / VSS, %              0.71 / 0.97     0.87 / 0.98     0.87 / 0.95     1.06 / 1.20     1.43 / 1.31     1.16 / 1.07
SLVT, % of cells                  0.0             6.0             0.0             7.1             0.0             2.6
placed cells                      38,983          42,265          39,259          41,238          38,129          41,535
utilization, %                    56.9            58.3            65.8            66.8            59.3            60.6
scan flops                        7,240           7,232           7,241           7,239           7,239           7,239
chain 0, longest chain            132, 310        132, 310        132, 310        132, 311        132, 310        132, 310
register copies                   10              2               11              9               9               9
threshold changes, setup +        0 + 0           0 + 0           0 + 0           118 + 1         0 + 0           0 + 0
spare reach, um                   22.4            24.4            20.5            20.6            17.9            19.1
models against the block, ps      within 1.1      within 1.3      within 1.9      within 1.6      within 1.1      within 1.0
routed wire, um                   291,912         305,856         306,232         316,768         295,492         304,116
first global route overflow       16676           18517           22449           24570           9347            6441
overflow left, tracks             3               3               6               25              5               6
================================  ==============  ==============  ==============  ==============  ==============  ==============

Setup, hold, power and the total IR drop are sign-off's. The pipeline stage, gate enable, IR drop
by rail, SLVT, scan, spare and model figures are the project's checks on the same run. Power and
IR drop are estimates, since the macros' views are typical only. Every global route left its
overflow within the free tracks, and detailed routing ended with no violation in every layout.
The routed change of threshold changed cells only in the compact 1.20 GHz grade (118 for setup,
1 for hold). Coverage was 100% in every run, and the mutants 29 of 30 (base and compact) and 30
of 30 (low-profile), with 20 of 20 control mutants. The DRC deck
ran one draw a layout, 70 of 350 windows on the base die and 64 of 320 on the others, with no
judged marker.

GDS digests (SHA-256 of final.gds, which carries no time stamps):

- 3.1, 1.06 GHz (r61): ``14d351bb57cc7ae0d2365ffa48612dda6b320ef87bbf099680fab3a73a01eac2``
- 3.1, 1.20 GHz (r62): ``06a5b8d1d4e03d298c66bdaea4d83e2c4a7a035a00c9f35f7276d9160bc5d309``
- 4.1, 1.06 GHz, compact (r63): ``a75e2fc30e35bde8b756f331e5a968f91cbc580bd3c0d2c9e80e83f49b0a4352``
- 4.1, 1.20 GHz, compact (r64): ``9404b6480c358c34254ea98c4b42e802bae793f511820b428a5d5a2df47bfde1``
- 5.1, 1.06 GHz, low-profile (r66): ``b84ea67116fcf5f33a077046ad579bafb13fb7de769784b9a787255247183f66``
- 5.1, 1.20 GHz, low-profile (r67): ``821d87f0b4e26987c095b3ebb57017be609271e6bd6d2d97e86f6c83af14ce81``

Release bars
------------

- ``make GRADE=1g06 OUTLINE=base release``: SIGNOFF PASS maracas-base3: 30 passed; not applicable: frozen, antenna, levels, faults
- ``make GRADE=1g06 OUTLINE=compact release``: SIGNOFF PASS maracas-compact: 30 passed; not applicable: frozen, antenna, levels, faults
- ``make GRADE=1g06 OUTLINE=low release``: SIGNOFF PASS maracas-low: 30 passed; not applicable: frozen, antenna, levels, faults
- ``make GRADE=1g20 OUTLINE=base release``: SIGNOFF PASS maracas-1g20-base3: 30 passed; not applicable: frozen, antenna, levels, faults
- ``make GRADE=1g20 OUTLINE=compact release``: SIGNOFF PASS maracas-1g20-compact: 30 passed; not applicable: frozen, antenna, levels, faults
- ``make GRADE=1g20 OUTLINE=low release``: SIGNOFF PASS maracas-1g20-low: 30 passed; not applicable: frozen, antenna, levels, faults

Not run
-------

- No clean checkout of these runs' commits was built.
- The DRC deck drew no further seeds on these layouts.
