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
=====  =========  ====================  ========  =====  ========  ========  ======  ==============

r01: runs/r01_first_synthesis.rst. r02: runs/r02_first_layout.rst. r03:
runs/r03_first_full_signoff.rst. r04: runs/r04_routed_signoff.rst. r05 and r06: runs/r05_outline_signoff.rst. r07: runs/r07_routed_signoff.rst. r08:
runs/r08_release.rst. The r03 layout was made on
flow files committed in 6edccd1, before the 3.5:1 die and the cloning. r05 and r06 are on the
52% outline (340.20 x 97.20 um), and r06 to r08 share one layout; r04 was on the earlier 347.76 x 99.36 um die. Overflow is the
global route's total on M6, which detailed routing cleared.
