First layout and the port buffers
=================================

The first layout of the full netlist ran the flow from floorplan to GDS in about three minutes
on 8 threads. The core was sized from 4,470.5 um2 of cells and 11,797.6 um2 of macros at 52%,
which gave a core of 332.64 x 95.04 um and a die of 336.96 x 99.36 um.

Placement
---------

On the first netlist that the flow placed, placed timing at SS in ``func`` (5% derate, 28 ps
uncertainty, scan flops and clock gates in) read WNS -49.1 ps and TNS -201 ps, all of it in
S3, where the aligned row registers of the patch read drive the first filter of every lane of
their list across about 70 um. On the netlist of commit 49d6812 placed timing read WNS
+40.3 ps and TNS 0 after design repair alone. The cause of the difference between the two
netlists was not traced. The
worst setup slack per stage, in ps, read from the layout's endpoint reports:

======  =============  ======  ======  ===================================================
Stage   Name           Placed  Routed  Worst path
======  =============  ======  ======  ===================================================
S0      issue          88      58      sequencer issue offsets
S1      read           244     151     RAM read data into the patch read
S2      align          171     108     window to the lane rows
S3      filter 1       40      34      lane rows through a shared inverter into the
                                       interpolator's adder chain
S4      filter 2       55      42      interpolator prediction
S5      average        65      65      SAD lane difference
S6      tree           93      54      SAD total
S7      accumulate     238     185     SAD cost
S8      sort           105     49      sorter insertion
======  =============  ======  ======  ===================================================

Port buffers
------------

The first sign-off run of the timing and layout groups on the routed block (``--only
timing,layout``) passed slack, clocks, routing, grid, macros and power, and failed one item::

    FAIL  electrical   12 of 13 items passed, 360 s
            fail port_buffers: 53 ports meet logic with no buffer or pad between: cand_valid,
            pat0_valid, res_ready, ring_in_addr[0], ring_in_addr[1] and 48 more

Every port that switches must meet a buffer first, so that the top sees one known load. The
flow now buffers every port after scan stitching. The next run passed electrical with 13 of
13 items, and setup slack moved from +36.3 ps to +41.5 ps.

============================  =========  =========
Figure                        Before     After
============================  =========  =========
setup slack, SS, func         +36.3 ps   +41.5 ps
hold slack, FF                +8.1 ps    +5.1 ps
ports without a buffer        53         0
placed cells                  37,720     35,318
============================  =========  =========
