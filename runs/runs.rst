Runs
====

Each run that decided something, with the commit of the files it ran. Slack is at the slow
corner (SS) in ``func`` for setup and at the fast corner (FF) for hold. Records of each run are
in this folder.

=====  =========  ====================  ========  =====  ========  ========  ======  ==============
Run    Commit     Stage                 WNS ps    TNS    Hold ps   Overflow  DRC     Core um2, util
=====  =========  ====================  ========  =====  ========  ========  ======  ==============
r01    49d6812    synthesis             +1 (est)  0      n/a       n/a       n/a     n/a
r02    6edccd1    placement             +40.3     0      n/a       n/a       n/a     31,614
r03    6edccd1    routed, sign-off      +41.5     0      +5.1      0         0       31,614, 55.4%
r04    5369b7f    routed, sign-off      +32.4     0      +10.7     0         0       32,641, 53.8%
r05    30b0976    routed, sign-off      +45.4     0      +0.8      6         0       31,197, 56.3%
r06    67f64c1    routed, sign-off      +36.9     0      +12.6     3         0       31,197, 56.5%
r07    67f64c1    routed, sign-off      +36.9     0      +12.6     3         0       31,197, 56.5%
r08    52c2f0c    release, clean        +36.9     0      +12.6     3         0       31,197, 56.5%
r09    bc06a9d    1.0 netlist at 833,   +18.0     0      n/a       n/a       n/a     31,197
                  tree and repair
r10    d08c97f    1.20 GHz, sign-off    +18.3     0      +11.6     14        0       31,197, 57.3%
r11    b8d2362    1.06 GHz, clean       +36.9     0      +12.6     3         0       31,197, 56.5%
r12    b8d2362    1.20 GHz, clean       +18.3     0      +11.6     14        0       31,197, 57.3%
r13    89341d0    1.06 GHz, spares,     +43.6     0      +15.4     1         n/a     31,197, 56.7%
                  partial sign-off
r14    89341d0    1.20 GHz, spares,     +21.9     0      +12.7     14        n/a     31,197, 57.6%
                  partial sign-off
r15    b8d2362    release 1.1 rebuilt,  n/a       n/a    n/a       n/a       n/a     31,197
                  layout stages
r16    19a445d    1.06 GHz, clones by   +11.8     0      +15.7     3         n/a     31,197
                  timing, partial
r17    0c14d0a    1.06 GHz, release     +43.6     0      +15.4     1         0       31,197, 56.7%
                  1.2, sign-off
r18    0c14d0a    1.20 GHz, release     +21.9     0      +12.7     14        0       31,197, 57.6%
                  1.2, sign-off
r19    285878a    1.06 GHz, clean       +43.6     0      +15.4     1         0       31,197, 56.7%
r20    285878a    1.20 GHz, clean       +21.9     0      +12.7     14        0       31,197, 57.6%
r21    6d4bee1    1.06 GHz, metal       +43.6     0      +15.4     n/a       0       31,197, 56.7%
                  revision 1, sign-off
r22    6d4bee1    1.20 GHz, metal       +22.0     0      +12.7     n/a       0       31,197, 57.6%
                  revision 1, sign-off
r23    4170efe    1.06 GHz rev1, clean  +43.6     0      +15.4     n/a       0       31,197, 56.7%
r24    d4a6e21    1.20 GHz rev1, clean  +22.0     0      +12.7     n/a       0       31,197, 57.6%
r25    4170efe    1.20 GHz 1.2, rtl     n/a       n/a    n/a       n/a       n/a     31,197
                  only
r26    d4a6e21    release 1.3 rebuilt,  n/a       n/a    n/a       n/a       n/a     31,197
                  revised GDS
r27    8f8a259    1.06 GHz, release     +31.1     0      +15.0     2         0       31,197, 57%
                  2.0, sign-off
r28    8f8a259    1.20 GHz, release     +21.9     0      +12.5     19        0       31,197, 58%
                  2.0, sign-off
r29    9782104    1.06 GHz 2.0, clean   +31.1     0      +15.0     2         0       31,197, 57%
r30    9782104    1.20 GHz 2.0, clean   +21.9     0      +12.5     19        0       31,197, 58%
r31    39ba192    1.06 GHz 2.0, clean   +31.1     0      +15.0     2         0       31,197, 57%
r32    39ba192    1.20 GHz 2.0, clean   +21.9     0      +12.5     19        0       31,197, 58%
r33    2440cac    1.06 GHz, metal       +31.1     0      +15.0     n/a       0       31,197, 57%
                  revision 1 of base 2
r34    2440cac    1.20 GHz, metal       +21.9     0      +12.5     n/a       0       31,197, 58%
                  revision 1 of base 2
r35    706e3b8    1.06 GHz 2.1, clean   +31.1     0      +15.0     n/a       0       31,197, 57%
r36    706e3b8    1.20 GHz 2.1, clean   +21.9     0      +12.5     n/a       0       31,197, 58%
r37    faa2a24    1.06 GHz 2.1, power   n/a       n/a    n/a       n/a       n/a     31,197
                  only
r38    faa2a24    1.20 GHz 2.1, power   n/a       n/a    n/a       n/a       n/a     31,197
                  only
r39    55f581b    1.06 GHz 3.0, first   +40.7     0      +15.0     14        0       31,197, 57%
                  layout, sign-off
r40    02c5ae5    1.20 GHz 3.0, slack   +16.8     0      +12.8     7         n/a     31,197, 58%
                  only
r41    d593248    1.06 GHz, release     +40.7     0      +15.0     14        0       31,197, 57%
                  3.0, sign-off
r42    d593248    1.20 GHz, release     +16.8     0      +12.8     7         0       31,197, 58%
                  3.0, sign-off
r43    33389c6    1.06 GHz 3.0, clean   +40.7     0      +15.0     14        0       31,197, 57%
r44    33389c6    1.20 GHz 3.0, clean   +16.8     0      +12.8     7         0       31,197, 58%
r45    706e3b8    releases 2.0, 2.1     n/a       n/a    n/a       n/a       n/a     31,197
                  rebuilt, layouts
r46    d0c7edc    1.06 GHz compact,     +24.1     0      +12.2     4         0       27,060, 65%
                  first layout,
                  sign-off
r47    d0c7edc    1.20 GHz compact,     -6.7      -201   n/a       4         0       27,060, 66%
                  first layout,
                  slack
r48    eb41709    1.06 GHz compact,     +24.1     0      +12.2     4         0       27,060, 65%
                  recorded sign-off
r49    a2593b3    1.20 GHz compact,     +2.8      0      +12.0     4         0       27,060, 66%
                  threshold change,
                  recorded sign-off
r50    80562c1    1.06 GHz compact,     +16.7     0      +12.3     16        0       27,060, 66%
                  37 spare groups,
                  recorded sign-off
r51    80562c1    1.20 GHz compact,     +14.5     0      +13.6     1         0       27,060, 67%
                  37 spare groups,
                  recorded sign-off
r52    8c5af90    1.06 GHz compact,     +16.7     0      +12.3     16        0       27,060, 66%
                  clean, release 4.0
r53    8c5af90    1.20 GHz compact,     +14.5     0      +13.6     1         0       27,060, 67%
                  clean, release 4.0
r54    faec2f4    1.06 GHz low-profile, +33.2     0      -14.1     2         0       29,883, 59.1%
                  first layout,
                  sign-off
r55    faec2f4    1.20 GHz low-profile, +6.5      0      +11.6     2         n/a     29,883, 61%
                  first layout, slack
r56    8943d3a    1.06 GHz low-profile, +44.4     0      +13.2     1         0       29,883, 59.6%
                  budgets and tree,
                  sign-off
r57    d44e954    1.06 GHz low-profile, +17.2     0      +11.3     2         0       29,883, 59.6%
                  recorded sign-off
r58    d44e954    1.20 GHz low-profile, +26.9     0      +12.9     8         0       29,883, 60.6%
                  recorded sign-off
r59    e8f6ba1    1.06 GHz low-profile, +17.2     0      +11.3     2         0       29,883, 59.6%
                  clean, release 5.0
r60    e8f6ba1    1.20 GHz low-profile, +26.9     0      +12.9     8         0       29,883, 60.6%
                  clean, release 5.0
r61    73c6f03    3.1, 1.06 GHz,        +23.0     0      +14.4     3         0       31,196.5, 56.9%

r61 to r67: runs/r61_r67_release_3_1.rst, releases 3.1, 4.1 and 5.1, the repaired core reset
report. r61 to r64 are the recorded runs of the base and compact layouts, r65 the first
low-profile 1.06 GHz layout, which failed on port skew, and r66 and r67 the recorded low-profile
runs after the tree's clustering changed. Their overflow is what the routing stage's global route
left within the free tracks.
                  recorded sign-off
r62    73c6f03    3.1, 1.20 GHz,        +21.8     0      +10.4     3         0       31,196.5, 58.3%
                  recorded sign-off
r63    73c6f03    4.1 compact,          +32.1     0      +15.9     6         0       27,060.5, 65.8%
                  1.06 GHz, recorded
r64    73c6f03    4.1 compact,          +29.8     0      +8.2      25        0       27,060.5, 66.8%
                  1.20 GHz, recorded
r65    73c6f03    5.1 low-profile,      +32.2     0      +5.6      n/a       0       29,883.2, 59.2%
                  1.06 GHz, port skew
r66    7f3c029    5.1 low-profile,      +45.2     0      +10.2     5         0       29,883.2, 59.3%
                  1.06 GHz, recorded
r67    7f3c029    5.1 low-profile,      +26.2     0      +13.1     6         0       29,883.2, 60.6%
                  1.20 GHz, recorded
=====  =========  ====================  ========  =====  ========  ========  ======  ==============

r54 to r60: runs/r54_r60_release_5_0.rst, release 5.0, the low-profile derivative. r54 failed
sign-off on hold and port skew, r55 was judged by its slack check alone, r56 passed sign-off but
put four template pins inside the template RAMs' keep-out, r57 and r58 are the recorded runs and
r59 and r60 the clean checkout. Their overflow is what the routing stage's global route left
within the free tracks.

r50 to r53: runs/r50_r53_release_4_0.rst, release 4.0. r50 and r51 are the recorded runs of the
layouts with the derivative's spare plan, r52 and r53 the clean checkout, whose GDS equal r50's
and r51's. Their overflow is what the routing stage's global route left above the adjusted
capacity, all within the free tracks.

r46 to r49: runs/r46_r49_compact.rst, the compact derivative's first layouts. Their overflow is
what the routing stage's global route left, which detailed routing cleared; r47 was stopped after
its slack check, r48 and r49 are the recorded runs, r49 after the scripted threshold change on
the 1.20 GHz grade's routed layout.

r37 to r45: runs/r37_r45_release_3_0.rst. r37 and r38 are sign-off's power check alone on release
2.1's layouts. r39 and r40 are the first layouts of release 3.0, r39's judged by a whole run with
a bench copy outside the repository; r40's overflow is that of the final 1.20 GHz layout, whose
slack it measured. The overflow of r39 to r44 is the first global route's, which detailed routing
cleared.

r31 to r36: runs/r31_r36_release_2_1.rst; the revisions of r33 to r36 are routed by the layout
tool's edit session on release 2.0's routed databases, as r21 to r25 were on release 1.2's, so the
overflow column does not apply. r26: runs/r26_release_1_3_rebuild.rst. r27 to r30: runs/r27_r30_release_2_0.rst; the layouts of
release 2.0, whose global routes left 2 (1.06 GHz) and 19 (1.20 GHz) gcell edges one track
over their adjusted capacity, all with free tracks, and detailed routing ended with 0 violations. r21 to r25: runs/r21_r25_metal_revision_1.rst; the revisions are routed by the layout tool's
edit session on release 1.2's routed databases, with no global route of their own, so the
overflow column does not apply. r01: runs/r01_first_synthesis.rst. r02: runs/r02_first_layout.rst. r03:
runs/r03_first_full_signoff.rst. r04: runs/r04_routed_signoff.rst. r05 and r06: runs/r05_outline_signoff.rst. r07: runs/r07_routed_signoff.rst. r08:
runs/r08_release.rst. The r03 layout was made on
flow files committed in 6edccd1, before the 3.5:1 die and the cloning. r05 and r06 are on the
52% outline (340.20 x 97.20 um), and r06 to r08 share one layout; r04 was on the earlier 347.76 x 99.36 um die. Overflow is the
global route's total on M6, which detailed routing cleared.

From r09 on there are two grades. r09 (runs/r09_grade_probe.rst) placed release 1.0's netlist
at 833 ps through the tree and its repair, unrouted, and its slack is the project's stage table
on placement parasitics. r10 (runs/r10_grade_signoff.rst) is the 1.20 GHz grade's layout and
recorded whole sign-off run; its first global route left 14 gcell edges one track over their
adjusted capacity, all with free tracks, 7 after the incremental routes of repair, and detailed
routing ended with 0 violations (the overflow column counts such tracks for every run). r11 and r12
(runs/r11_r12_release_1_1.rst) are ``make signoff`` of each grade on a clean checkout of release
1.1's build files, with build/ empty: r11 rebuilt the 1.06 GHz grade's layout of r06 to r08 and
r12 that of r10, byte for byte. Slack figures are sign-off's, at SS (setup) and FF (hold) in
``func``, and the period is 943 ps for the 1.06 GHz grade and 833 ps for the 1.20 GHz grade.

The record Hold of the ring inputs in the hand-off models is no layout run of the table. It
traced the models' pessimistic hold on the ring inputs on builds of both grades from commit
19a445d, with only sign-off's parasitics group run, and the models are written as it found from
commit b3f2196 on.

r13 and r14 (runs/r13_r14_spares.rst) are the two grades with 378 spare cells each, judged by
partial sign-off runs (structure, LVS, equivalence, placement, slack and electrical), so the DRC
deck was not run on them. The routed DEF of the 1.06 GHz grade without spares, from commit
19a445d, read +11.8 ps of setup slack and +15.7 ps of hold in the same slack check.

r15 (runs/r15_release_1_1_rebuild.rst) rebuilt release 1.1's layouts from a clean clone of its
commit, to compare the GDS digests with the release list, ran the ``rtl`` check alone on both,
and drew the DRC windows of release 1.1's records again to count the distinct windows (192 and
171 of 350). r16 (runs/r16_clone_rule_1g06.rst) is the 1.06 GHz grade cloned by placed timing, before
the spare cells, judged by partial runs (``rtl``, ``equiv``, slack, clocks, electrical); its
overflow is the flow's first global route. r17 and r18 (runs/r17_r20_release_1_2.rst) are
release 1.2's layouts with recorded whole sign-off runs, and r19 and r20 ``make signoff`` and
``make release`` of each grade on a clean checkout of release 1.2's commit, with build/ empty.
The DRC deck's further draws on the layouts of r17 and r18 are in the same record.

