Release 1.3 rebuilt (run r26)
=============================

Release 1.3's two revised layouts were rebuilt once from the commit that the release list names
(d4a6e21), to show that the release can be made again from its files after the head moved on to
base-layer revision 2. A fresh clone of /work/main was checked out at d4a6e21 with an empty build
folder, and ``make eco-gds`` then ``make eco-gds GRADE=1g20`` ran one after the other on 8 cores.
Each built release 1.2's synthesis and layout stages of its grade, then metal revision 1's layout
stage and GDS. The first took 80 s and the second 95 s, and both exited 0.

=============  ==================================================================  ==========
Layout         GDS sha256 (build/eco1/pnr/final.gds, build/1g20/eco1/pnr/)         Release list
=============  ==================================================================  ==========
1.06 GHz rev1  7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4    equal
1.20 GHz rev1  b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4    equal
=============  ==================================================================  ==========

Both digests equal those of release 1.3 in the release list (document Releases) and in runs r21 to r24
(runs/r21_r25_metal_revision_1.rst). Sign-off was not run on the rebuild. The same clone also
built release 1.2's hand-off views of both grades (``make views``), whose abstracts are the ones
that release 2.0's are compared with (runs/r27_r30_release_2_0.rst).
