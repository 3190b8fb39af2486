MARACAS-ARMC integration notes
==============================

MARACAS-ARMC is hardened flat as the level ``maracas``, a die of 347.76 x 99.36 um with the 3.5:1
aspect of its slot in the transcoder. The reference fetch engine lies to the
north, the mode decision unit to the south, the reconstruction loop's template stream enters
at the west end and the register ring at the east end. The transcoder places one instance in
each of its four encoding pipelines. Inside are ten SRAM macros, the core logic on ``clk`` at
943 ps and a ring node on ``ring_clk`` at 10 ns. The block routes signals up to M7 and leaves
M8 and M9 to the top, which feeds the block's M7 supply straps from its own M8 straps. The
function, the port protocol and the ring registers are given in the MARACAS-ARMC
specification and the MARACAS-ARMC interface description. Every figure below names the run or
report that it comes from. Layout figures are those of the files named, which change with
each layout run.

Hand-off
--------

The chip team receives these views of one routed database:

=======  ==============================================================================
View     Content
=======  ==============================================================================
GDS      the routed block with every cell's layout merged in
LEF      the abstract: outline of 347.76 x 99.36 um, signal pins at the die edge and
         the supply pins on M7
Liberty  timing of every port at the SS, TT and FF corners (paths through the macros
         are estimates)
netlist  the routed Verilog netlist, scan chains and clock tree included
SPEF     parasitics of the routed block at each corner, extracted with the kit's
         one set of RC rules
SDC      ``constraints/maracas.sdc``, the mode taken from ``SIGNOFF_MODE`` (``func`` or
         ``shift``), with the port budgets set through the sign-off command's SDC
         procedure for the mean clock arrival
latency  the candidate latency measured by the testbench, in the table below
=======  ==============================================================================

The testbench measured the figures below at 943 ps. The candidate latency counts from the
cycle in which an evaluation is issued to the cycle in which its cost is registered in the
sorter or the round compare, and the specification holds it to 20 cycles.

===================  ==========  ===========================  =================================
Figure               Value       Condition                    Source
===================  ==========  ===========================  =================================
candidate latency L  17 cycles   32x32                        ``FIGURE latency_cycles``, bench
                                                              run ``+test=workload``, sign-off
                                                              run r04
result interval      256 cycles  mean over a steady stream    ``FIGURE block_cycles``, the same
                                 of 32x32 blocks with eight   run
                                 candidates, patches at full
                                 rate
search time Tsearch  200 cycles  32x32, eight candidates      ``CYCLES`` in bench runs
                                                              ``+test=workload`` and
                                                              ``+test=directed``, sign-off run
                                                              r04
result time          212 cycles  from the last input beat to  bench run ``+test=directed``,
                                 ``res_valid``, idle engine,  sign-off run r04
                                 32x32, eight candidates
===================  ==========  ===========================  =================================

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Insertion delays are the mean clock arrival at
the registers in the sign-off run r04. In that run the registers
on port paths lay within 16.6 ps of the mean at SS, against the 47 ps that sign-off allows.

============  ==================  ===========================  ====================  =====
Port          Period              Setup and hold uncertainty   Mean insertion at SS  Edge
============  ==================  ===========================  ====================  =====
``clk``       943 ps (``func``),  28 ps (300 ps in ``shift``)  259 ps                south
              10 ns (``shift``)   and 10 ps
``ring_clk``  10 ns               300 ps and 10 ps             64 ps                 east
============  ==================  ===========================  ====================  =====

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside
the block in every domain that it resets, so the top needs no reset synchronizer. ``rst_n``
must stay low for at least four ``clk`` cycles, and ``ring_rst_n`` for at least four cycles of
each clock with both clocks running, because it also resets the core side of the status
handshake. No port accepts a transfer while the logic behind it is in reset, because every
ready output falls a cycle before the logic enters reset and rises only after it has left.
The cycle-by-cycle timing is given in the specification, section Clocks, resets and modes.

A core reset alone (``rst_n``) empties the patch buffers, the template queue, the candidate
store, the pipeline and the result queue, and results still queued are lost. All four stream
sources must then restart with the same block, at a packet boundary, and resend any packet
that the reset discarded, because the streams are paired by order. The ring keeps running,
and ``STATUS`` reads the core as in reset.

A ring reset alone (``ring_rst_n``) clears ``CONTROL``, which releases ``HOLD``, and ``ERROR``,
and marks the status stale until the first snapshot arrives. The core keeps running, and no
block or result is lost.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, not from the clock
pin. An input may change from that arrival until its budget after it, and must then hold to
the next edge. An output budget is the time that the top needs before the next edge, and the
block's output may change right after the arrival. The block's share is the period less the
budget and the setup uncertainty. Every output comes from a register, and every input stream
lands in a two-entry skid register. ``res_ready`` is the exception among the inputs, because it
acts on the result queue in the cycle in which it is high. Its paths met setup at SS within its share in the
sign-off run r04, whose worst setup slack over all paths was +32.4 ps. The constraints (``constraints/maracas.sdc``) set
the budgets below, drive every input from ``BUFx4_ASAP7_75t_R`` and load every output with
5 fF.

=====================================  ============  ============================  =================
Ports                                  Clock         Input and output budget       Left to the block
=====================================  ============  ============================  =================
``pat0_*``, ``pat1_*``                 ``clk``       400 ps                        515 ps
``cand_*``                             ``clk``       380 ps                        535 ps
``res_*``                              ``clk``       420 ps                        495 ps
``tpl_*``                              ``clk``       520 ps                        395 ps
``ring_in_*``, ``ring_out_*``          ``ring_clk``  5 ns                          4.7 ns
``scan_in[0]``, ``scan_out[0]``        ``ring_clk``  471.5 ps in ``func``,
                                                     5 ns in ``shift``
``scan_in[23:1]``, ``scan_out[23:1]``  ``clk``       471.5 ps in ``func``,
                                                     5 ns in ``shift``
``rst_n``, ``ring_rst_n``              none          at most 943 ps from the pin,
                                                     no hold check
=====================================  ============  ============================  =================

``scan_en`` has no budget, because it is static in each mode and held by case analysis in
timing. Crossings between the two clocks inside the block are bounded to one core period by
the block's own constraints and need nothing from the top.

Pins
----

The pins lie on the die edge, on the layers below, as placed by the floorplan of an earlier
layout on a die 10.8 um narrower; the 3.5:1 floorplan of run r04 keeps the edges and layers,
and its pin places are printed by the floorplan stage. Coordinates are
in the block's frame, with the origin at the die's south-west corner.

=====  ==================================================================  =====  ===================
Edge   Ports                                                               Layer  Place um
=====  ==================================================================  =====  ===================
north  ``pat0_data``, in two groups of 128 bits, each over                 M5     x 55.2 to 114.3
       the channel of its bank's RAM pair
north  ``pat0_valid``, ``pat0_ready``, ``pat0_last``, ``pat0_tag``         M5     x 131.1 to 132.1
north  ``pat1_valid``, ``pat1_ready``, ``pat1_last``, ``pat1_tag``         M5     x 204.9 to 205.8
north  ``pat1_data``, as for list 0                                        M5     x 221.8 to 281.7
south  ``cand_*``, ``res_*``, ``clk`` and ``rst_n``, in the                M5     x 102.0 to 216.3
       centre 40% of the edge
west   ``tpl_*``, below the template RAMs                                  M4     y 49.3 to 62.5
east   ``ring_*`` (``ring_clk`` and ``ring_rst_n`` included), ``scan_en``  M4     y 33.3 to 55.2
east   ``scan_in[n]`` and ``scan_out[n]``, at the height of                M4     y 3.64 + 3.96 n and
       chain n's band, moved by at most 0.02 um to a track                        4.64 + 3.96 n
=====  ==================================================================  =====  ===================

Power
-----

The supply pins are the block's M7 straps. They run north-south over the whole core height,
0.288 um wide, each supply every 5.4 um, with VSS at x = 3.16 + 5.4 k um (62 straps) and VDD
at x = 5.86 + 5.4 k um (61 straps). The top must run its M8 straps of each supply east-west
across the block every 10.0 um, VDD at y = 2.5 + 10 k um and VSS at y = 7.5 + 10 k um, and
connect them to every M7 strap of the same supply that they cross. This gives 610 VDD and 558
VSS feed points, which the floorplan stage lists and signoff/feed_points.toml holds from the
flow's settings (``top_m8_pitch`` and ``top_m8_offset`` in ``flow/settings.tcl``). The block
uses no M8 or M9, so the top's straps and wires can cross it freely.

The specification limits the static IR drop to 3% of the supply on each rail, from the top's
supply to the cells. The block's grid is designed to 2% from the feed points to its cells, so
the top's own drop to the feed points must stay within the remaining 1%. The sign-off run r04
measured 0.98% on VDD and 1.15% on VSS, fed at these points. That run also gave 77.8 mW for the block at the TT corner on the testbench's workload, 63.1 mW
of it in the macros. Both figures are estimates, because the macros' views are typical only
and their power is the specification's 3 mW for each patch RAM and 1.5 mW for each template
RAM.

Scan
----

The block has full scan in 24 chains, with ``scan_en``, ``scan_in[23:0]`` and
``scan_out[23:0]`` on the east edge. ``scan_en`` high selects shift in every scan flop and
opens every clock gate, and both clocks then run at 10 ns. ``scan_en`` must be low in
functional mode. The chains of the layout of run r04 are:

=======  ============  =============================
Chains   Clock         Flops
=======  ============  =============================
0        ``ring_clk``  119
1 to 23  ``clk``       310 or 311 each, 7,141 in all
=======  ============  =============================

Every scan flop has only an inverted output, so chain 0 and the chains of 311 flops, whose
lengths are odd,
return the complement of the bits shifted in. The order and the flops of each chain are listed
in the placement stage's chain list, and the specification gives the stitching in its section Scan chains.

Register ring
-------------

The block is one node of the register ring. The node registers every beat on ``ring_clk`` and
drives it on ``ring_out_*`` one ring cycle later, so it adds one cycle to the ring's latency.
A master addresses the node by the hop count. ``ring_in_hop`` is the number of nodes still to
pass before the addressed one, so the master sets it to the number of nodes between itself and
this block, and each node that passes a beat on decrements it. The node serves a beat that is
valid, not yet done and has a hop count of zero. It returns the beat with ``done`` set and, for
a read, the register's value in the data. ``ring_in_addr`` selects one of the six registers,
and the ``ID`` register at address 0x0 identifies the block. The 4-bit hop count reaches at
most 16 nodes from a master. The ring's ports and registers are specified in the interface
description, sections Register ring and Ring registers.

Not yet signed off
------------------

The block is not signed off. The whole sign-off run r04 on the routed layout passed every
check but ``rtl``, whose random runs differ from the RTL only at registers fed by cloned
registers; that item stands in the project's pending list as a fault of the check, with the
equivalence proofs that stand in for it (see the README). The DRC deck ran on 70 of the die's
350 windows, and power and IR drop are estimates because the macros' views are typical only.
