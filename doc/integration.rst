MARACAS-ARMC integration notes
==============================

MARACAS-ARMC is hardened flat as the level ``maracas``, a die of 340.20 x 97.20 um with the 3.5:1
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

Outline
-------

The die is 340.20 x 97.20 um (33,067 um2) and the core 335.88 x 92.88 um, 2.16 um inside it.
It follows from the specification's 52% starting utilization at the slot's 3.5:1: the
synthesized standard cells (4,470.5 um2) and the ten macros (11,797.6 um2) need a core of
31,284.9 um2, which at 3.5:1 with the margin gives a die height of 97.33 um, rounded to the
nearest step of eight rows (2.16 um). The core then starts 52.1% full, and the routed layout of
run r17 fills 56.7% of it. The specification derives the figures in its section Outline.

Hand-off
--------

The chip team receives these views of one routed database. ``make views`` builds them from the
routed layout in ``build/pnr`` into ``build/views``, each step in a session of its own, and
``make final`` builds them after the layout. None of them is kept in the repository.

=====================  ====================================================================
View                   Content
=====================  ====================================================================
``maracas.gds``        the routed block with every cell's layout merged in
``maracas.lef``        the abstract: outline of 340.20 x 97.20 um, signal pins at the die
                       edge on M4 and M5, supply pins on M7, M1 to M7 obstructed over the
                       die, nothing on M8 or M9
``maracas_SS.lib``,    timing models of every port at SS, TT and FF, written one corner a
``_TT``, ``_FF``       session (paths through the macros are estimates)
``maracas.v``          the routed Verilog netlist, scan chains and clock tree included
``maracas_SS.spef``,   parasitics of the routed block, extracted once with the kit's one set
``_TT``, ``_FF``       of RC rules, so the three files hold the same values
``maracas_func.sdc``,  ``constraints/maracas.sdc`` as the timer reads it on the routed layout
``maracas_shift.sdc``  in each mode, with every port budget written against the register that
                       the mean clock arrival selects, so a top reads them without the
                       project's environment
latency                the candidate latency measured by the testbench, in the table below
=====================  ====================================================================

The models are written from the functional constraints, with ``scan_en`` held low, on the
extracted parasitics and without the input drivers, because a driver counted into a model's
arcs would add to every path that the top already drives. Their setup and hold values include
the block's 5% on-chip variation, but their clock-to-output arcs are nominal, so the top must
derate the block's cell delays like its own (early 0.95, late 1.05) and must not derate its
checks. Held so, the SS model gave the slack of the routed block at 64 port checks of every
interface within 2.1 ps (``res_valid``, setup), and the FF model within 1.1 ps (``make
check-model`` on the parasitics of run r17; 2.0 and 1.4 ps in the 1.20 GHz grade, run r18). The
models of releases 1.0 and 1.1 read the hold of ``ring_in_data[31]`` and
``ring_in_hop[3]`` up to 15.1 ps worse at SS and 7.6 ps worse at FF than the routed block, and
``tpl_valid`` 8.8 ps worse at SS in the 1.20 GHz grade. Synthesis ties two inputs of some gates
to one net, and the layout tool timed such inputs as switching together, which sign-off's timer
and a top's flat timing do not. The models are now written with each input timed alone, as release 1.2's are
(run record Hold of the ring inputs in the hand-off models).
``make check-lef`` holds the abstract's pins to the edges and layers of the section Pins.

Some template inputs reach their first cell over about 100 um of wire: in the compact
derivative's 1.20 GHz grade (run r51), ``tpl_tag[1]`` and ``tpl_tag[4]`` to ``tpl_tag[7]`` carry
11.2 to 12.6 fF and about 1.5 kohm from the west pin to a hold buffer near the template skid,
since the placement's repair replaced the buffer that sat at the pin. A Liberty model can give
that wire only as a lumped pin capacitance, while the flat timing sees the resistive net, whose
far end switches sooner. The models therefore read these inputs up to 5.0 ps slower for setup
(pessimistic) and up to 3.8 ps faster for hold (optimistic) than the routed block. The port with
the largest hold difference has over 100 ps of hold slack at SS and 30.9 ps at FF, so no top
check is at risk. With an ideal ramp at the port in place of the driver, model and block agree
within 1.1 ps on these ports, so the views and the model check are right. Release 3.0's 1.20 GHz
grade shows the same effect on ``tpl_tag[7]`` (13.3 fF, 2.9 ps). The model check samples
``tpl_tag[7]`` only; the other template inputs were compared once, in a scratch copy of the check
with a longer port list (compact release, 1.20 GHz, routed database of run r51 rebuilt in the
clean checkout r53).

For scan shift, the top runs ``clk`` and ``ring_clk`` at 10 ns and holds ``scan_en`` high by
case analysis, and gives ``scan_in`` and ``scan_out`` budgets of 5 ns in and out from the mean
clock arrival, on ``ring_clk`` for chain 0 and on ``clk`` for chains 1 to 23, as
``maracas_shift.sdc`` gives them. The models carry the checks on ``scan_in`` and the arcs to
``scan_out`` of the functional mode only, so flat timing of shift reads the netlist, the SPEF
and ``maracas_shift.sdc``. ``scan_en`` has no timing arc in the models, and a change of it
must reach the block's pin by the mean clock arrival of the edge before the first one that
uses it.

The testbench measured the figures below at 943 ps. The candidate latency counts from the
cycle in which an evaluation is issued to the cycle in which its cost is registered in the
sorter or the round compare, and the specification holds it to 20 cycles.

===================  ==========  ===========================  =================================
Figure               Value       Condition                    Source
===================  ==========  ===========================  =================================
candidate latency L  17 cycles   32x32                        ``FIGURE latency_cycles``, bench
                                                              run ``+test=workload``, sign-off
                                                              run r17
result interval      256 cycles  mean over a steady stream    ``FIGURE block_cycles``, the same
                                 of 32x32 blocks with eight   run
                                 candidates, patches at full
                                 rate
search time Tsearch  200 cycles  32x32, eight candidates      ``CYCLES`` in bench runs
                                                              ``+test=workload`` and
                                                              ``+test=directed``, sign-off run
                                                              r17
result time          212 cycles  from the last input beat to  bench run ``+test=directed``,
                                 ``res_valid``, idle engine,  sign-off run r17
                                 32x32, eight candidates
===================  ==========  ===========================  =================================

Clocks and resets
-----------------

The two clocks are asynchronous to each other. ``clk`` enters at the south edge and
``ring_clk`` at the east edge.

============  ==================  ===========================
Port          Period              Setup and hold uncertainty
============  ==================  ===========================
``clk``       943 ps (``func``),  28 ps (300 ps in ``shift``)
              10 ns (``shift``)   and 10 ps
``ring_clk``  10 ns               300 ps and 10 ps
============  ==================  ===========================

The insertion delay is the mean clock arrival at the registers, which the port budgets count
from, in the sign-off run r17. The spread is the earliest and latest arrival at the registers
in the routing stage's clock report of the same layout, on the flow's own extraction. The
registers on port paths lay within 23.6 ps of the mean at every corner, against the 47.15 ps
that sign-off allows, and the clock pins' slew was at most 38.5 ps at TT. The 27 spare flops
are on the tree and counted here.

============  ======  ================  ==================  =====================
Clock         Corner  Mean insertion    Registers, first    Skew over the
                      ps (sign-off)     to last ps (flow)   registers ps (flow)
============  ======  ================  ==================  =====================
``clk``       SS      263               235.5 to 280.5      45.0
``clk``       TT      190               172.0 to 202.8      30.8
``clk``       FF      149               135.8 to 159.6      23.8
``ring_clk``  SS      68                67.4 to 69.3        1.9
``ring_clk``  TT      50                49.4 to 51.2        1.8
``ring_clk``  FF      40                39.3 to 41.0        1.7
============  ======  ================  ==================  =====================

The ten RAMs' clock pins are aimed 80 ps ahead of the registers' mean arrival, and the routed
tree puts them 69 ps ahead on average at SS (run r17's layout). From release 3.0 each RAM clock
pin is behind its own clock gate and a buffer, aimed 80 ps ahead in the 1.06 GHz grade and 50 ps
in the 1.20 GHz grade; the routed pins arrive at 203.6 to 252.9 ps and 208.8 to 245.7 ps at SS
(runs r41 and r42, section Base-layer revision 3).

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside
the block in every domain that it resets, so the top needs no reset synchronizer. ``rst_n``
must stay low for at least four ``clk`` cycles, and ``ring_rst_n`` for at least four cycles of
each clock with both clocks running, because it also resets the core side of the status
handshake. From release 2.0 every core reset of that minimum shows in ``STATUS`` bit 1 before
``BLOCKS`` reads its cleared value (the interface, section Core reset in STATUS); releases up to
1.3 showed it only if ``rst_n`` stayed low for at least four ``ring_clk`` cycles (40 ns). No port accepts a transfer while the logic behind it is in reset, because every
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
acts on the result queue in the cycle in which it is high. The constraints
(``constraints/maracas.sdc``) set the budgets below, drive every input from
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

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

The block meets every budget with the slack below, the worst port of each interface in the
sign-off run r17 (setup at SS and hold at FF, in ``func``, ``make interface-slack``). A top that
times the block flat should find hold a few ps worse than the block alone, and the block keeps
at least 15.4 ps of hold inside for that.

=============  ========  ==================  =======  =================
Interface      Setup ps  Worst port          Hold ps  Worst port
=============  ========  ==================  =======  =================
``pat0_`` in   +123.6    ``pat0_valid``      +28.7    ``pat0_data``
``pat0_`` out  +342.4    ``pat0_ready``      +60.2    ``pat0_ready``
``pat1_`` in   +130.6    ``pat1_valid``      +22.4    ``pat1_data``
``pat1_`` out  +376.2    ``pat1_ready``      +48.4    ``pat1_ready``
``cand_`` in   +96.9     ``cand_valid``      +28.5    ``cand_mv1_x``
``cand_`` out  +338.7    ``cand_ready``      +67.9    ``cand_ready``
``res_`` in    +111.2    ``res_ready``       +28.4    ``res_ready``
``res_`` out   +240.5    ``res_valid``       +49.0    ``res_mv1_x``
``tpl_`` in    +63.1     ``tpl_valid``       +27.9    ``tpl_data``
``tpl_`` out   +230.1    ``tpl_ready``       +59.3    ``tpl_ready``
``ring_in_``   +4,229.1  ``ring_in_hop``     +15.4    ``ring_in_addr``
``ring_out_``  +4,529.6  ``ring_out_valid``  +45.9    ``ring_out_addr``
=============  ========  ==================  =======  =================

``scan_en`` has no budget, because it is static in each mode and held by case analysis in
timing. Crossings between the two clocks inside the block are bounded to one core period by
the block's own constraints and need nothing from the top.

Pins
----

The pins lie on the die edge, on the layers below, as the floorplan stage placed them for the
layout of every run since r05 (its pin list is written beside the floorplan). Coordinates are in the
block's frame, with the origin at the die's south-west corner.

=====  ==================================================================  =====  ===================
Edge   Ports                                                               Layer  Place um
=====  ==================================================================  =====  ===================
north  ``pat0_data``, in two groups of 128 bits, each over                 M5     x 55.6 to 114.3
       the channel of its bank's RAM pair
north  ``pat0_valid``, ``pat0_ready``, ``pat0_last``, ``pat0_tag``         M5     x 131.1 to 132.1
north  ``pat1_valid``, ``pat1_ready``, ``pat1_last``, ``pat1_tag``         M5     x 208.1 to 209.1
north  ``pat1_data``, as for list 0                                        M5     x 225.1 to 285.0
south  ``cand_*``, ``res_*``, ``clk`` and ``rst_n``, in the                M5     x 104.0 to 208.6
       centre 40% of the edge
west   ``tpl_*``, below the template RAMs                                  M4     y 47.1 to 60.3
east   ``ring_*`` (``ring_clk`` and ``ring_rst_n`` included), ``scan_en``  M4     y 32.8 to 54.8
east   ``scan_in[n]`` and ``scan_out[n]``, at the height of                M4     y 3.60 + 3.87 n and
       chain n's band, moved by at most 0.024 um to a track                       4.60 + 3.87 n
=====  ==================================================================  =====  ===================

Power
-----

The supply pins are the block's M7 straps. They run north-south over the whole core height,
0.288 um wide, each supply every 5.4 um, with VSS at x = 3.16 + 5.4 k um (63 straps) and VDD
at x = 5.86 + 5.4 k um (62 straps). The top must run its M8 straps of each supply east-west
across the block every 10.0 um, VDD at y = 2.5 + 10 k um and VSS at y = 7.5 + 10 k um, and
connect them to every M7 strap of the same supply that they cross. This gives 620 VDD and 567
VSS feed points, which the floorplan stage lists and signoff/feed_points.toml holds from the
flow's settings (``top_m8_pitch`` and ``top_m8_offset`` in ``flow/settings.tcl``). The block
uses no M8 or M9, so the top's straps and wires can cross it freely.

The specification limits the static IR drop to 3% of the supply on each rail, from the top's
supply to the cells. The block's grid is designed to 2% from the feed points to its cells, so
the top's own drop to the feed points must stay within the remaining 1%. The sign-off run r17
measured 0.88% on VDD and 1.14% on VSS, fed at these points (1.03% and 1.23% in the 1.20 GHz
grade, run r18).

Sign-off's power check gave 78.1 mW for the block at the TT corner on the testbench's workload
(run r17). Of that, 63.14 mW is in the ten macros, and 14.96 mW in the standard cells: 6.95 mW
sequential, 5.61 mW combinational and 2.40 mW in the clock tree, with 1.30 mW of leakage among
them. The macros' figure has two parts, as the check's table of instances of run r07 shows: 36.14 mW that the macros' own Liberty views give on the workload
(3.03 to 3.08 mW for each patch RAM, 5.84 mW for each template RAM), and 27.0 mW, the
specification's 3 mW for each patch RAM and 1.5 mW for each template RAM, which the
configuration gives sign-off (``power.macro_mw``) and which it adds to each macro. The IR check
loads each macro with the same sum, 6.05 to 6.08 mW for a patch RAM and 7.34 mW for a template
RAM (its script in run r07). The power and the drop are estimates, because the macros' views
are typical only; and where the specification's figures already cover what the Liberty views
model, the macros are counted twice, which errs high. Release 3.0 gates the RAMs' clocks and
draws 61.1 mW (1.06 GHz, run r41) and 66.0 mW (1.20 GHz, run r42); section Base-layer revision 3
gives its split beside release 2.1's.

Scan
----

The block has full scan in 24 chains, with ``scan_en``, ``scan_in[23:0]`` and
``scan_out[23:0]`` on the east edge. ``scan_en`` high selects shift in every scan flop and
opens every clock gate, and both clocks then run at 10 ns. ``scan_en`` must be low in
functional mode. The chains of release 2.0's layouts (runs r27 and r28) and of release 2.1 are:

=======  ============  =====================  =====================  ====================
Chains   Clock         1.06 GHz, 2.0          1.20 GHz, 2.0          2.1, both grades
=======  ============  =====================  =====================  ====================
0        ``ring_clk``  123                    123                    124
1 to 23  ``clk``       307 to 311, 7,104      307 to 309, 7,100      as in 2.0
=======  ============  =====================  =====================  ====================

Every scan flop has only an inverted output, so a chain of odd length returns the complement of
the bits shifted in: in release 2.0 chain 0 and every ``clk`` chain but those of 308 flops. Release
2.1 stitches the flop of ``ERROR`` bit 7 into chain 0 in metal, ahead of ``status_cycles[7]`` in
the 1.06 GHz grade and of ``status_blocks[4]`` in the 1.20 GHz grade, so its chain 0 holds 124
flops and returns the bits as shifted in. Only the unused spare flops are on no chain. The order
and the flops of each chain are listed in the placement stage's chain list (for release 2.1, the
list that ``make eco-chains`` writes), and the specification gives the stitching in its section
Scan chains.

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
description, sections Register ring and Ring registers, whose map is:

=====  ===========  ======
Addr   Register     Access
=====  ===========  ======
0x0    ``ID``       RO
0x1    ``CONTROL``  RW
0x2    ``STATUS``   RO
0x3    ``ERROR``    RW1C
0x4    ``BLOCKS``   RO
0x5    ``CYCLES``   RO
=====  ===========  ======

Spare cells
-----------

Each grade of release 2.0 holds 412 spare cells in 29 groups (378 in 27 groups in releases 1.2
and 1.3), so that a fault found after tape-out can be fixed in the metal and via masks alone. The specification, section Spare cells, gives their
cells and places. runs/spares.txt (1.06 GHz) and runs/spares_1g20.txt (1.20 GHz) list every
spare of the routed layout with its cell, place and group, and the centre and flop clock of
every group. ``make spare-list`` writes them from the routed DEF.

A group holds two inverters, two NAND2, two NOR2, one each of AOI21, OAI21, OAI22, AO22 (the
multiplexer), XOR2 and a BUFx4 buffer, one ``SDFHx1`` flop and a ``TIELOx1`` tie cell. The groups at the
ring's registers and at the snapshot registers also hold a second flop, OAI22 and AO22, their
flops on ``ring_clk`` and ``clk``. Every input
is on the group's tie net, ``spare_GROUP_low``, and every output is open. The flop's clock pin
is on a leaf of the clock tree. Instances are named ``spare_GROUP_KIND_INDEX``, for example
``spare_sorter_nand2_1``.

A metal-only change uses them as follows. Metal revision 1 (below) was made this way, by
``flow/eco.tcl`` from a mapping file that names each rewired cell.

#. Find the group nearest the logic to change. The list gives each group's centre, and every
   register lies within 25 um of one. Take spares whose list entry reads ``used no``, from the
   next group out if the nearest has none left.
#. For each spare input that the fix uses, disconnect it from the tie net and connect it to its
   functional net. Connect the output to the loads that it must drive, after disconnecting them
   from their old driver. A NAND2 or NOR2 used as an inverter has both inputs joined. An OAI22
   whose inputs are inverted is a 2:1 multiplexer, and an XOR2 is the OR of two terms that are
   never high together.
#. Leave every input that the fix does not use on the tie net. The flop's SI must stay there in
   both grades, because the tie net's M2 runs across the SI pin's M2 shape. Its SE can take a
   synchronous reset term, which then clears the flop through SI, and its D the next value, so
   the flop leaves the scan chains and its clock pin stays on the tree.
#. Take functional nets where they run low beside the group. A net whose nearest wire is a high
   trunk gets its branch there, and the change then reaches the upper masks. A long connection
   is best a new net, driven by a spare buffer near the source.
#. Route the change on the routed database alone, with nothing placed, resized, buffered or
   filled, because any of those changes the base layers. Free the tie pins first, taking out
   only the cut onto each freed pin, and hold the tie nets as fixed wiring while the router
   works. Left in the router's edit session, the tie nets would be pruned down to their
   remaining pins, on M4 too. Then make the connections and route what changed on the planned
   layers.
#. Write the routed DEF, compare its GDS with the released one layer by layer (``make
   eco-masks``), record the spares used (``make eco-signoff-checks`` writes the list), and sign
   off the change with the fix's own configuration.

The fix's sign-off configuration has the same limits as the grade's and a ``[frozen]`` table
whose start is the routed database of the released layout. Its ``keep`` names the checks that a
metal-only change must hold:

================  ===============================================================
Check             What stays as released
================  ===============================================================
``base_layers``   the same cells in the same places, fill included
``placement``     no cell moved or removed
``clock_tree``    the tree's cells, places and sinks, spare flops included
``ports``         the port list
``pins``          the shapes of the pins
``pin_order``     the edge and order of the pins
``outline``       the die and the core
================  ===============================================================

``logic`` and ``netlist`` are not kept, because a fix changes the function, and the changed logic
is proved by the fix's own equivalence check. ``layers`` can name the metal layers that the mask
change must leave untouched.

Grades and releases
-------------------

The 1.20 GHz grade is the same block at 833 ps on ``clk``, built by ``make GRADE=1g20`` into
``build/1g20`` (views in ``build/1g20/views``). It has the same die, macro places, pins and
layers, power grid and M8 feed points as the 1.06 GHz grade, so a top can take either grade in
the slot; its abstract passes the same pin check. Everything above holds for it except the
figures below. Release 1.2's figures come from the sign-off runs r17 (1.06 GHz) and r18
(1.20 GHz) and the project's checks on them (runs/r17_r20_release_1_2.rst), release 1.1's from
runs r08 (1.06 GHz, the layout of release 1.0) and r10 (1.20 GHz).

Budgets and slack left, in ps. Each interface keeps its budget in ps, so the block's share
shrinks by the 110 ps of period. The scan ports get half the period in ``func``, and the resets
and the crossings are bounded to one period.

=====================================  ======  ==============  ==============
Ports                                  Budget  Left, 1.06 GHz  Left, 1.20 GHz
=====================================  ======  ==============  ==============
``pat0_*``, ``pat1_*``                 400     515             405
``cand_*``                             380     535             425
``res_*``                              420     495             385
``tpl_*``                              520     395             285
``scan_in``, ``scan_out`` in ``func``  half    471.5           416.5
``rst_n``, ``ring_rst_n``, crossings   bound   943             833
=====================================  ======  ==============  ==============

Worst setup slack at each interface at SS in ``func``, in ps (``make interface-slack`` on each
run's parasitics):

=============  =============  =============  =============  =============
Interface      1.06 GHz, 1.1  1.06 GHz, 1.2  1.20 GHz, 1.1  1.20 GHz, 1.2
=============  =============  =============  =============  =============
``pat0_`` in   +71.8          +123.6         +77.2          +77.3
``pat0_`` out  +325.1         +342.4         +209.5         +216.9
``pat1_`` in   +148.1         +130.6         +88.3          +85.7
``pat1_`` out  +288.7         +376.2         +241.0         +242.0
``cand_`` in   +167.4         +96.9          +120.4         +88.6
``cand_`` out  +347.3         +338.7         +225.4         +235.2
``res_`` in    +113.4         +111.2         +49.9          +49.2
``res_`` out   +232.2         +240.5         +183.1         +177.4
``tpl_`` in    +56.3          +63.1          +22.6          +21.9
``tpl_`` out   +165.9         +230.1         +133.2         +88.3
``ring_in_``   +4,226.1       +4,229.1       +4,199.4       +4,196.0
``ring_out_``  +4,518.9       +4,529.6       +4,511.5       +4,511.8
=============  =============  =============  =============  =============

Worst hold slack at each interface at FF in ``func``, in ps:

=============  =============  =============  =============  =============
Interface      1.06 GHz, 1.1  1.06 GHz, 1.2  1.20 GHz, 1.1  1.20 GHz, 1.2
=============  =============  =============  =============  =============
``pat0_`` in   +15.8          +28.7          +11.6          +33.7
``pat0_`` out  +82.5          +60.2          +64.9          +65.4
``pat1_`` in   +18.1          +22.4          +17.7          +23.3
``pat1_`` out  +78.2          +48.4          +53.9          +56.4
``cand_`` in   +14.8          +28.5          +23.5          +24.1
``cand_`` out  +66.3          +67.9          +65.6          +64.0
``res_`` in    +17.9          +28.4          +27.3          +32.4
``res_`` out   +66.4          +49.0          +50.8          +48.6
``tpl_`` in    +36.7          +27.9          +18.5          +18.1
``tpl_`` out   +95.9          +59.3          +58.9          +83.9
``ring_in_``   +17.7          +15.4          +15.1          +16.4
``ring_out_``  +46.3          +45.9          +50.2          +50.1
=============  =============  =============  =============  =============

Clock insertion of ``clk`` in ps: the mean arrival at the registers from sign-off, and the
earliest and latest arrival at the registers from the routing stage's clock report (the flow's
extraction).

======  ===================  ===================  ===================  ===================
Corner  1.06 GHz, 1.1        1.06 GHz, 1.2        1.20 GHz, 1.1        1.20 GHz, 1.2
======  ===================  ===================  ===================  ===================
SS      258, 239.6 to 276.7  263, 235.5 to 280.5  255, 235.4 to 264.8  258, 238.9 to 295.6
TT      187, 173.5 to 201.4  190, 172.0 to 202.8  184, 170.4 to 191.4  187, 174.5 to 211.8
FF      148, 136.0 to 165.2  149, 135.8 to 159.6  144, 132.8 to 151.9  147, 136.0 to 164.5
======  ===================  ===================  ===================  ===================

``ring_clk`` has 64 ps of insertion at SS in the 1.20 GHz grade of release 1.2 (68 in the 1.06 GHz
grade). The clock pins' slew is at most 38.5 ps at TT in both grades. The RAMs' clock pins are
aimed 80 ps ahead of the registers in both.

Other figures:

===============================  ==============  ==============  ================  ================
Figure                           1.06 GHz, 1.1   1.06 GHz, 1.2   1.20 GHz, 1.1     1.20 GHz, 1.2
===============================  ==============  ==============  ================  ================
setup slack inside, SS           +36.9 ps        +43.6 ps        +18.3 ps          +21.9 ps
hold slack inside, FF            +12.6 ps        +15.4 ps        +11.6 ps          +12.7 ps
hold repair margin of the flow   12 ps           12 ps           12 ps             12 ps
RVT, LVT, SLVT of placed cells   84.2, 15.8, 0%  82.6, 17.4, 0%  78.7, 16.5, 4.9%  80.8, 14.2, 5.0%
placed cells, spares apart       36,794          37,418 + 378    39,235            39,511 + 378
lane-group copies                56              2               7                 7
power at TT on the workload      78.0 mW         78.1 mW         85.5 mW           85.7 mW
  of it in the macros            63.14 mW        63.14 mW        67.76 mW          67.75 mW
  of it in standard cells        14.87 mW        14.96 mW        17.75 mW          17.99 mW
leakage at TT                    1.30 mW         1.30 mW         1.31 mW           1.31 mW
IR drop, VDD and VSS             0.68, 1.15%     0.88, 1.14%     1.09, 1.22%       1.03, 1.23%
port registers from the mean     20.9 ps         23.6 ps         17.0 ps           20.4 ps
models against the block, worst  -15.1 ps        -2.1 ps         -14.0 ps          -2.0 ps
===============================  ==============  ==============  ================  ================

The power and leakage count the macros as described in the section Power; nearly all of the
leakage at TT is the macros'. The workload of the 1.20 GHz grade runs the core clock at 833 ps.
The models row gives the largest difference of model less routed block at the checked ports:
the models of release 1.1 read the ring inputs' hold pessimistic, and those of release 1.2 are
written with each gate input timed alone (section Hand-off). The grade's models hold the same
cell derates for the top as the 1.06 GHz grade's, and its SDC of each mode is written by the
same step from ``constraints/maracas.sdc`` with ``MARACAS_GRADE=1g20``.

Metal revision 1
----------------

Metal revision 1 of both grades adds ``STATUS`` bit 3, HELD, and reads ``ID`` as
``32'h4D41_0101`` (the interface, section Drain flag (metal revision 1); the specification,
section Metal revision 1). It is made on release 1.2's routed layout of each grade by rewiring
spare cells alone: ``make GRADE=1g06 eco`` and ``make GRADE=1g20 eco`` build it into
``build/eco1`` and ``build/1g20/eco1``, with the views in ``views/`` there, and ``make
eco-signoff`` signs it off with ``signoff/maracas-eco1.toml`` or
``signoff/maracas-1g20-eco1.toml``. The revised RTL and bench are patches (``eco/``) applied to
copies, so the head still builds release 1.2 byte for byte.

The logic is two registers and a read term. ``snapshot_held`` is a core-clock spare flop near
the snapshot registers: its D is an OAI22 multiplexer of the new value (HOLD at the core, not
busy, not in reset) at a capture and its own value otherwise, and its SE takes the handshake
reset, which clears it through the tied SI. ``status_held`` is the ring group's flop, loaded the
same way at each snapshot load and cleared by the ring reset. An AO22 ORs the STATUS read of it
into the next value of ``ring_out_data[3]``, and the address-0 decode is ORed into the read
terms of ``ring_out_data[0]``. The synchronized HOLD comes from a spare inverter and buffer next
to its synchronizer, 100 to 150 um away. eco/spares_1g06.tsv and eco/spares_1g20.tsv give every
cell with its group, function, pins and the reason for the choice.

===============================  ============================  ============================
Item                             1.06 GHz                      1.20 GHz
===============================  ============================  ============================
spares used                      16: cover20 (INV, BUF),       14: cover12 (INV, BUF),
                                 cover11 (NOR2, NAND2, INV,    cover11 (NAND2, INV, OAI22,
                                 OAI22, SDFH), ring (OAI22,    SDFH), ring (AOI21, OAI22,
                                 SDFH, two INV, two NAND2,     SDFH, NAND2, two NOR2, AO22,
                                 two NOR2, AO22)               XOR2)
other pins moved                 D of ``ring_out_data[3]``,    D of ``ring_out_data[3]``,
                                 B3 of ``ring._0563_``         B3 of ``ring._0564_``
nets rerouted (frozen check)     35                            31
cells added, removed, resized,   0, 0, 0, 0                    0, 0, 0, 0
moved
masks changed                    V1, M2, V2, M3                V1, M2, V2, M3
===============================  ============================  ============================

The change is routed on M2 and M3, with first-level cuts onto the pins, and M1 keeps its
merged shapes, so the revision changes four masks: V1, M2, V2 and M3 (``make eco-masks``
compares each GDS layer with release 1.2's). The pins of ASAP7's cells are on M1, so no change
can avoid V1 and M2, and M3 carries the vertical runs. Both configurations keep V3 and every
layer above it frozen. The tie nets keep their wires but for the cut onto each freed pin, so
they end in short dead ends there, which sign-off's routing and LVS checks pass. The two used
flops are off the scan chains, as every spare flop was (the specification, section Scan chains).

Figures of the revised grades from sign-off runs r21 and r22 and the project's checks on them,
beside release 1.2's (runs r17 and r18):

===================================  ==============  ==============  ==============  ==============
Figure                               1.06 GHz, 1.2   1.06 GHz, rev1  1.20 GHz, 1.2   1.20 GHz, rev1
===================================  ==============  ==============  ==============  ==============
setup slack at SS, ps                +43.6           +43.6           +21.9           +22.0
hold slack at FF, ps                 +15.4           +15.4           +12.7           +12.7
least pipeline stage, ps             S6 +43.6        S6 +43.6        S4 +27.0        S4 +27.0
new paths, setup at SS, ps           n/a             +324.7          n/a             +216.5
new paths, hold at FF, ps            n/a             +34.1           n/a             +34.2
crossing of the new bit, ps          n/a             +729.8 of 943   n/a             +604.4 of 833
power at TT on the workload          78.1 mW         78.1 mW         85.7 mW         85.7 mW
IR drop, VDD and VSS                 0.88, 1.14%     0.88, 1.14%     1.03, 1.23%     1.03, 1.23%
port registers from the mean         23.6 ps         23.6 ps         20.4 ps         20.4 ps
models against the block, worst      -2.1 ps         -2.1 ps         -2.0 ps         -2.0 ps
abstract                             n/a             equal to 1.2's  n/a             equal to 1.2's
===================================  ==============  ==============  ==============  ==============

The new paths' figures are the worst through any pin that the revision connects
(``make eco-paths``): in the core, from ``sequencer.state[1]`` through busy into
``snapshot_held``; the hold figures are the flops' own feedback. The crossing is bounded to one
core period. GDS digests (sha256, no time stamps): 1.06 GHz
7867c2f8eb01a6b157efc77f92b44ded0d94e90051f214ce1ff7d156c2034fd4, 1.20 GHz
b5e2348d33a4c7ae3f0965cd28bf3b51fa5d00a5057887a5a75c7a0a4b02e7a4.

Each release placed every register within 25 um of a spare group. The revision uses up some
cells of the groups at the ring, the snapshot registers and the HOLD synchronizer, so for each
cell the distance from the farthest register to the nearest unused spare of that cell is now
(the floorplan check of the revision, ``make eco-signoff-checks``, on the layouts of r21 and
r22):

=========  ==========  ==========
Cell       1.06 GHz    1.20 GHz
=========  ==========  ==========
INVx1      48.1 um     23.5 um
NAND2x1    48.2 um     23.6 um
NOR2x1     48.2 um     55.0 um
AOI21x1    22.6 um     55.6 um
OAI21x1    22.4 um     23.9 um
OAI22x1    60.5 um     74.1 um
AO22x1     49.1 um     56.0 um
XOR2x2     22.5 um     56.6 um
BUFx4      26.2 um     34.3 um
SDFHx1     60.2 um     74.4 um
=========  ==========  ==========

The farthest registers are the ring's in both grades. A further fix at the ring takes its cells
from the next groups out (cover11, cover4 or cover14 in the 1.06 GHz grade, cover11 or cover3
in the 1.20 GHz grade). The next base-layer revision's spare plan should hold two flops, two
OAI22 and two AO22 at the ring and at the snapshot registers, where both of this revision's flops
went, and put the used flops on the scan chains.

Base-layer revision 2
---------------------

Release 2.0 is base-layer revision 2 of both grades, laid out anew from the revised RTL on
release 1.2's die, macro places, pin places, power grid and M8 feed points (the specification,
section Base-layer revision 2). ``ID`` reads ``32'h4D41_0200``. A top that holds release 1.2 or
1.3 takes either grade of release 2.0 in the same slot: the 1.06 GHz grade's abstract is equal to
release 1.2's, line for line, and the 1.20 GHz grade's differs from it only by an SLVT implant
obstruction over the whole block. Release 1.2's 1.20 GHz grade had pin places of its own (1,026
of its 1,156 pins stand elsewhere), which release 2.0 no longer keeps: both grades now have the
1.06 GHz grade's.

What changed since release 1.3:

- HELD (``STATUS`` bit 3) is in the RTL, with the same behaviour as in metal revision 1, and now
  reads 0 whenever ``CONTROL.HOLD`` is clear, which also mends a stale HELD after a short ring
  reset that release 1.3 had (design review R2-07).
- Every core reset of the four-cycle minimum shows in ``STATUS`` bit 1 at any phase, and
  ``BLOCKS`` reads its cleared value only once bit 1 has read 1 (the interface, section Core
  reset in STATUS). The 40 ns condition of releases up to 1.3 is withdrawn. Software that must see
  every reset reads ``STATUS`` in every ring cycle from the reset on.
- The twelve new register bits are scan flops on the chains, and only the spare flops are off
  them. Chain 0 holds 123 flops and the longest chain 311 (1.06 GHz) or 309 (1.20 GHz).
- The spare plan has 29 groups and 412 cells a grade; the groups at the ring and at the snapshot
  registers hold two flops, two OAI22 and two AO22 each, on ``ring_clk`` and ``clk``. runs/spares.txt
  and runs/spares_1g20.txt list them.
- Clock gates short of enable slack after the tree take a faster-threshold gate (the
  specification, section Modes and clock gates).

Figures of the recorded sign-off runs r27 and r28 beside release 1.3's (runs r21 and r22), with
the project's checks on each:

=================================  =============  =============  =============  =============
Figure                             1.06 GHz, 1.3  1.06 GHz, 2.0  1.20 GHz, 1.3  1.20 GHz, 2.0
=================================  =============  =============  =============  =============
setup slack at SS, ps              +43.6          +31.1          +22.0          +21.9
hold slack at FF, ps               +15.4          +15.0          +12.7          +12.5
least stage (check-timing), ps     S6 +43.6       S4 +37.1       S4 +27.0       S3 +26.5
new registers, setup / hold, ps    n/a            +261.4 / 18.5  n/a            +199.0 / 17.9
copies of lane-group registers     2              11             7              7
routed cells without spares        37,418         38,545         39,511         38,808
spare cells, reach (um)            378, 22.5      412, 22.6      378, 23.9      412, 23.9
scan flops, longest chain          7,206, 310     7,227, 311     7,206, 310     7,223, 309
SLVT share of placed cells         0%             0%             5.0%           3.7%
power at TT on the workload, mW    78.1           78.1           85.7           86.0
IR drop VDD / VSS, %               0.88 / 1.14    1.07 / 1.04    1.03 / 1.23    0.77 / 0.93
port registers from the mean, ps   23.6           24.4           20.4           17.2
models against the block, ps       2.1            2.4            2.0            4.8
=================================  =============  =============  =============  =============

Routed cells are the standard cells of the routed netlist without fill, decaps and taps (``make
check-slvt``), and release 2.0 has 412 spares in them against release 1.3's 378. The
new-register row is ``make new-paths``: the worst setup at SS and hold at FF into and out of
each register that release 2.0 adds. Release 1.3's scan row counts release 1.2's chains, which
left its two used spare flops off. Power counts the macros as the section Power describes.

Metal revision 1 of base 2
--------------------------

The targets and files named in this section are those of release 2.1's commit 706e3b8, from which
its layouts rebuild; release 3.0's head no longer holds them. Release 2.1 is metal revision 1 of
base-layer revision 2 in both grades. It adds ``ERROR`` bit 7, a
sticky core-reset flag, and reads ``ID`` as ``32'h4D41_0201`` (the interface, sections Revision in
ID and Core reset flag in ERROR; the specification, section Metal revision 1 of base-layer
revision 2). Every other register reads as in release 2.0. It is made on release 2.0's routed
layout of each grade by rewiring spare cells of the ring's group alone: ``make eco`` and ``make
GRADE=1g20 eco`` build it into ``build/eco1`` and ``build/1g20/eco1``, with the views in
``views/`` there, and ``make eco-signoff`` signs it off with ``signoff/maracas-eco1.toml`` or
``signoff/maracas-1g20-eco1.toml``. The revised RTL and bench are patches in ``eco/`` applied to
copies, so the head still builds release 2.0 with its released digests.

Software sees every core reset of the specification's minimum by reading ``ERROR`` at any
interval. Bit 7 reads 1 no later than the first read in which ``STATUS`` bit 1 reports the reset,
and stays 1 until software writes 1 to it after the report has ended (``STATUS`` bit 1 reads 0)
or the ring is reset. A clear served while the reset is still reported leaves it set. A ring
reset alone leaves it 0, apart from reads in the four ring cycles after ``ring_rst_n`` falls.

The flag is a spare ``SDFHx1`` of the ring's group on the ring clock tree, behind five gates of
the group that form its next value from bit 0's synchronizer, the reset report's synchronizer,
``status_renewing`` and the load of a snapshot taken in a reset, and its synchronous ring reset.
An OAI21, an inverter and an AO22 put it into the next value of ``ring_out_data[7]`` on an
``ERROR`` read, and an XOR2 sets ``ID`` bit 0 on an ``ID`` read. The flop is stitched into chain 0
in metal: its SI takes the output of one neighbour on the chain, its output drives the next
one's SI, and its SE joins a scan enable net beside it, so chain 0 holds 124 flops. eco/spares_1g06.tsv
and eco/spares_1g20.tsv give every cell with its function, pins and the reason for the choice.

===============================  ================================  ================================
Item                             1.06 GHz                          1.20 GHz
===============================  ================================  ================================
spares used                      12 of the ring group: SDFH, two   the same 12
                                 NAND2, two NOR2, AOI21, OAI21,
                                 two INV, two AO22, XOR2
other pins moved                 SI of ``status_cycles[7]``, A of  SI of ``status_blocks[4]``, A of
                                 the hold buffer of                the hold buffers of
                                 ``ring_out_data[7]``, D of        ``ring_out_data[7]`` and ``[0]``
                                 ``ring_out_data[0]``
chain link                       ``status_blocks[2]``, flag,       ``status_cycles[5]``, flag,
                                 ``status_cycles[7]``              ``status_blocks[4]``
nets rerouted (frozen check)     29                                30
cells added, removed, resized,   0, 0, 0, 0                        0, 0, 0, 0
moved
masks changed                    V1, M2, V2, M3                    V1, M2, V2, M3
===============================  ================================  ================================

The change is routed on M2 and M3 with first-level cuts onto the pins, so the revision changes
four masks (``make eco-masks`` compares each GDS layer with release 2.0's). Both configurations
keep V3 and every layer above it frozen. The tie net keeps its wires but for the cuts onto the
freed pins and the M2 and M3 stubs that led only to them, which the layout stage takes off because
they hemmed in the pins that the revision connects. The taps were chosen so that the router's
edits stay below V3: a chain link and a scan enable net routed on M3 and below.

Figures of the recorded sign-off runs r33 and r34 beside release 2.0's (runs r27 and r28), with
the project's checks on each (runs/r31_r36_release_2_1.rst gives the full table):

===================================  ==============  ==============  ==============  ==============
Figure                               1.06 GHz, 2.0   1.06 GHz, 2.1   1.20 GHz, 2.0   1.20 GHz, 2.1
===================================  ==============  ==============  ==============  ==============
setup slack at SS, ps                +31.1           +31.1           +21.9           +21.9
hold slack at FF, ps                 +15.0           +15.0           +12.5           +12.5
least pipeline stage, ps             S4 +37.1        S4 +37.1        S3 +26.5        S3 +26.5
new paths, setup at SS, ps           +261.4          +664.2          +199.0          +546.7
new paths, hold at FF, ps            +18.5           +20.1           +17.9           +20.7
scan flops, chain 0                  7,227, 123      7,228, 124      7,223, 123      7,224, 124
power at TT on the workload          78.1 mW         78.1 mW         86.0 mW         86.0 mW
IR drop, VDD and VSS                 1.07, 1.04%     1.07, 1.04%     0.77, 0.93%     0.77, 0.93%
abstract                             n/a             equal to 2.0's  n/a             equal to 2.0's
===================================  ==============  ==============  ==============  ==============

The 2.1 new-path figures are the worst through any pin that the revision connects (``make
eco-paths``): the setup figure is the crossing from ``snapshot_reset`` into the flag under its
bound of one core period, and the hold figure the chain link into the flag's SI. GDS digests
(sha256, no time stamps): 1.06 GHz
e8ef07365c78893cb505eb918f1d4c11e0a69b91e3b13410fa938fb5c374789c, 1.20 GHz
df965d3d9af31eef8a26a9e5112979b06cc2c4a921c2d2382160c80358bc276a.

The revision used 11 of the ring group's 14 gates and one of its two flops in each grade, which
leave two OAI22, a BUF and a flop there, and the snapshot registers' group untouched.
For each cell, the distance from the farthest register to the nearest unused spare of that cell
is now (the floorplan check of the revision, on the layouts of r33 and r34):

=========  ==========  ==========
Cell       1.06 GHz    1.20 GHz
=========  ==========  ==========
INVx1      22.2 um     25.0 um
NAND2x1    22.4 um     25.1 um
NOR2x1     22.4 um     25.0 um
AOI21x1    22.7 um     25.5 um
OAI21x1    22.3 um     25.4 um
OAI22x1    22.3 um     24.1 um
AO22x1     22.4 um     25.2 um
XOR2x2     22.5 um     25.4 um
BUFx4      22.4 um     24.1 um
SDFHx1     22.5 um     24.1 um
=========  ==========  ==========

In the 1.20 GHz grade the farthest register from an unused gate is ``ring_out_data[29]``, 25.0 to
25.5 um from the snapshot registers' group, so a further fix at the ring takes its gates from that
group, 9 um north of the ring's.

Base-layer revision 3
---------------------

Release 3.0 is base-layer revision 3 of both grades, laid out anew from the revised RTL on
release 2.0's die, macro places, pins, pin order, power grid and M8 feed points (the
specification, section Base-layer revision 3). A top that holds release 2.0 or 2.1 takes either
grade of release 3.0 in the same slot: each grade's abstract is equal to release 2.1's of the
same grade, line for line. ``ID`` reads ``32'h4D41_0300``, ``ERROR`` bit 7 behaves as in
release 2.1, and no port or other register changes. The block draws 61.1 mW at 943 ps and
66.0 mW at 833 ps on the workload, against 78.1 and 86.0 mW for release 2.1, so the top's
power budget for the slot shrinks by 17.0 and 19.9 mW.

The saving comes from clock gates on the ten RAMs' clock pins, which the RAMs' Liberty views
charge on every edge: each patch RAM's clock now runs only in the 74% of the workload's cycles
that read or write it, and each template file's write and read clocks in 1.8%. Every gate opens
in shift mode, so scan and the RAMs' behaviour in shift are as before. Power by part from the same
check (runs/power_2_1.txt and runs/power_3_0.txt for the 1.06 GHz grade, the ``_1g20`` files for
the other):

=================================  ============  ============  ============  ============
Part, mW                           1.06 GHz 2.1  1.06 GHz 3.0  1.20 GHz 2.1  1.20 GHz 3.0
=================================  ============  ============  ============  ============
patch RAMs, Liberty                24.46         18.55         27.61         20.75
template files, Liberty            11.67         0.46          13.18         0.49
macros, fixed figure               27.00         27.00         27.00         27.00
registers                          6.94          6.90          7.87          7.77
clock buffers and gates            2.38          2.57          3.00          2.62
logic                              5.70          5.64          7.29          7.39
leakage (in the rows above)        1.30          1.30          1.31          1.31
``power_mw``                       78.14         61.11         85.96         66.02
=================================  ============  ============  ============  ============

The patch RAM gates saved 5.91 mW (1.06 GHz) and 6.86 mW (1.20 GHz), the template file gates
11.21 and 12.69 mW, and the interpolators' stage gates 0.07 and 0.05 mW; the gates and
the clock buffers at the RAM pins added 0.19 mW to the clock's part in the 1.06 GHz grade, where
in the 1.20 GHz grade that part fell by 0.38 mW with its new tree. Leakage is unchanged.

Each RAM gate is hung on the register tree near its RAM and drives the RAM's clock pin through a
clock buffer at the pin (``make gate-timing``, runs r41 and r42):

===================================  ======================  ======================
Figure                               1.06 GHz                1.20 GHz
===================================  ======================  ======================
gate and buffer delay at SS, ps      71.4 to 87.6            62.9 to 98.6 ps
RAM clock pins at SS, ps             203.6 to 252.9          208.8 to 245.7
registers' mean latency at SS, ps    337.2 (flow)            298.2 (flow)
worst gate enable slack at SS, ps    +191.6                  +135.4
worst RAM input setup at SS, ps      +169.9                  +123.3
worst RAM input hold at FF, ps       +25.2                   +15.8
===================================  ======================  ======================

Figures of the recorded sign-off runs r41 and r42 beside release 2.1's (runs r33 and r34), with
the project's checks on each:

=================================  ==============  ==============  ==============  ==============
Figure                             1.06 GHz, 2.1   1.06 GHz, 3.0   1.20 GHz, 2.1   1.20 GHz, 3.0
=================================  ==============  ==============  ==============  ==============
setup slack at SS, ps              +31.1           +40.7           +21.9           +16.8
hold slack at FF, ps               +15.0           +15.0           +12.5           +12.8
least stage (check-timing), ps     S4 +37.1        S6 +40.7        S3 +26.5        S4 +16.8
copies of lane-group registers     11              10              7               10
routed cells without spares        38,545          38,187          38,808          38,943
spare groups, cells, reach (um)    29, 412, 22.6   29, 412, 22.8   29, 412, 23.9   29, 412, 23.5
scan flops, chain 0, longest       7,228, 124,     7,227, 124,     7,224, 124,     7,227, 124,
                                   311             310             309
SLVT share of placed cells         0%              0%              3.7%            5.0%
IR drop VDD / VSS, %               1.07 / 1.04     0.75 / 0.65     0.77 / 0.93     0.87 / 0.86
models against the block, ps       2.4             2.2             4.8             3.0
power at TT on the workload, mW    78.1            61.1            86.0            66.0
=================================  ==============  ==============  ==============  ==============

Routed cells are the standard cells of the routed netlist without fill, decaps and taps (``make
check-slvt``), less the 412 spares. The ring's spare group is whole again, since release 2.1's
revision used 12 of its cells on release 2.0's layout; runs/spares.txt and runs/spares_1g20.txt
list the new layouts' spares. Chain 0 holds the flag's flop by RTL now, as a scan flop like every
ring register. GDS digests (sha256, no time stamps): 1.06 GHz
089a306a0348fe0a7ae76ca52f1852f138a07dea7d68de6f37926a9415ffd063, 1.20 GHz
aa1c4f5065b0e3b1684a4c04dd7a77c50131b8b18d6f4d70a8352507efb54406.

Release 2.1's layouts and release 2.0's rebuild from release 2.1's commit 706e3b8 with their
released digests (``make eco`` for release 2.1, ``make pnr-gds`` for release 2.0, each grade with
``GRADE=1g20`` too; run r45).

Compact derivative
------------------

Release 4.0 is the compact derivative: release 3.0's RTL, netlists and function, ``ID``
``32'h4D41_0300``, laid out in both grades for a slot of at most 29,760 um2 at 3.5:1 (the
specification, section Compact derivative). A top takes it in place of release 3.0 with a smaller
slot and the same pins in the same order on the same edges; only their places, the supply straps
and the feed points change.

=====================  ================================  ================================
Figure                 Release 3.0                       Compact derivative
=====================  ================================  ================================
die                    340.20 x 97.20 um, 33,067.4 um2   317.52 x 90.72 um, 28,805.4 um2
core                   335.88 x 92.88 um                 313.20 x 86.40 um
macros, x places       as release 2.0                    release 3.0's
macros, y places       patch RAMs 11.04 to 95.04 um,     patch RAMs 4.56 to 88.56 um,
                       template RAMs 61.44 to 95.04      template RAMs 54.96 to 88.56
supply pins on M7      62 VDD and 63 VSS straps          58 of each
feed points            620 VDD, 567 VSS                  522 of each
=====================  ================================  ================================

The pins move with their edges:

=========  =====  =================================================================
Edge       Pins   Place in the compact derivative
=========  =====  =================================================================
north      534    release 3.0's x places, on the new edge at y = 90.72 um
south      344    release 3.0's places
west       139    6.48 um south of release 3.0's (135 M4 tracks), 40.57 to 53.82 um
east       89     ring pins and ``scan_en``: 0.864 um south of release 3.0's (18 M4
                  tracks), on the new edge at x = 317.52 um
east       48     ``scan_in`` and ``scan_out``: 0.5 um below and above the centre of
                  their chain's band of the shorter core, 2.16 + (chain + 0.5) x 3.6 um
=========  =====  =================================================================

The ring pins move so that no scan pin lands on a ring pin's track. The abstract differs from
release 3.0's only in its size, these pin places and the supply straps; every pin keeps its name,
direction and layer. The feed points are where the top's M8 straps, 10 um apart with VDD from
y = 2.5 um and VSS 5 um above, cross the block's M7 straps (``signoff/feed_points_compact.toml``).

Power by part on the workload at TT (runs/power_3_0.txt of run r41, runs/power_4_0.txt of run
r50, and the 1.20 GHz grade's runs/power_3_0_1g20.txt of r42 and runs/power_4_0_1g20.txt of r51):

=================================  ==============  ==============  ==============  ==============
Part, mW                           1.06 GHz 3.0    1.06 GHz        1.20 GHz 3.0    1.20 GHz
                                   (r41)           compact (r50)   (r42)           compact (r51)
=================================  ==============  ==============  ==============  ==============
macros, Liberty                    19.01           18.98           21.24           21.23
macros, fixed figure               27.00           27.00           27.00           27.00
registers                          6.90            6.93            7.77            7.81
clock buffers and gates            2.57            2.38            2.62            2.77
logic                              5.64            6.01            7.39            8.46
``power_mw``                       61.11           61.30           66.02           67.27
=================================  ==============  ==============  ==============  ==============

The spare plan keeps release 3.0's cells, its six named groups and the ring group whole, and
places 31 further groups instead of 23, each register within 22.5 um of a group: 37 groups and
524 cells a grade. With release 3.0's plan the farthest register lay 24.1 and 24.9 um from its
nearest group on the smaller die (runs r46 and r49), farther than release 3.0's 22.8 and 23.5 um;
with the derivative's it lies 19.4 um (1.06 GHz, run r50, runs/spares_compact.txt) and 20.6 um
(1.20 GHz, run r51, runs/spares_1g20_compact.txt) away before the last legalization, and the
floorplan check reads 19.4 and 20.5 um on the routed layouts.

Low-profile derivative
----------------------

Release 5.0 is the low-profile derivative: release 3.0's function, ports, registers and ``ID``
``32'h4D41_0300``, with each patch bank held in two 256x64 macros, laid out in both grades for a
5:1 slot of at most 33,160 um2, whose height of 81.4 um is too low for release 3.0's 84 um
macros (the specification, section Low-profile derivative). A top takes it with the same pins in
the same order on the same edges; their places, the macros, the supply straps and the feed
points change.

=====================  ================================  ================================
Figure                 Release 3.0                       Low-profile derivative
=====================  ================================  ================================
die                    340.20 x 97.20 um, 33,067.4 um2   399.60 x 79.92 um, 31,936.0 um2
core                   335.88 x 92.88 um                 395.28 x 75.60 um
patch macros           eight 256x128, 16.72 x 84.0 um    sixteen 256x64, 16.72 x 42.0 um,
                                                         one row at y = 35.76 to 77.76 um
template macros        two 128x64 at the west edge       the same, y = 44.16 to 77.76 um
supply pins on M7      62 VDD and 63 VSS straps          73 VDD and 74 VSS straps
feed points            620 VDD, 567 VSS                  584 VDD, 592 VSS
=====================  ================================  ================================

The supply straps keep release 3.0's pitch and offsets: VSS at x = 3.16 + 5.4 k um and VDD at
x = 5.86 + 5.4 k um. The top's M8 straps keep their 10 um pitch, VDD from y = 2.5 um and VSS
5 um above, and ``signoff/feed_points_low.toml`` lists the crossings.

The pins keep their names, directions, layers and order along each edge, at these places:

=========  =====  =================================================================
Edge       Pins   Place in the low-profile derivative, um
=========  =====  =================================================================
north      512    ``pat0_data``: bits 0 to 127 at x = 50.3 to 105.7 and 128 to 255 at
                  131.2 to 186.5; ``pat1_data``: 0 to 127 at 312.1 to 367.5 and 128 to
                  255 at 231.2 to 286.5, each bank's pins from its low-half channel to
                  its high-half channel
north      22     ``pat0_valid``, ``_ready``, ``_last``, ``_tag`` at x = 200.2 to 201.1,
                  ``pat1_*`` at 215.6 to 216.6, release 3.0's spacing
south      344    ``cand_*``, ``res_*``, ``clk``, ``rst_n``: x = 127.7 to 252.1, release
                  3.0's places mapped about the centre line at x = 208.87 um
west       139    ``tpl_*``: y = 33.71 to 43.02, below the template RAMs' keep-out; 82 of
                  the 138 gaps are a single M4 track (48 nm)
east       89     ring pins and ``scan_en``: 21.84 um south of release 3.0's, y = 11.00 to
                  32.99
east       48     ``scan_in`` and ``scan_out``: 0.5 um below and above the centre of their
                  chain's band, 2.16 + (chain + 0.5) x 3.15 um
=========  =====  =================================================================

The abstract differs from release 3.0's in its size, every signal pin's rectangle and the
supply straps; the 1,156 pins keep their names, directions and layers, and the obstruction
layers are the same (a one-off comparison of the two abstracts, not a project check; ``make
check-lef`` passes). North data pins lie up to 48 um from the channel of their macro, since the
two halves of a bank alternate in release 3.0's order, and those bits cross the macro row on M6.

Each of the 16 patch macros has its own clock gate beside its clock pin, enabled by its bank's
accesses, so the two halves of a bank are clocked in the same cycles. The macros' Liberty views
charge a 256x64 macro the same energy on each clock edge as a 256x128 macro, so the patch RAMs'
power doubles with their clock edges. Power by part on the workload at TT (runs/power_3_0.txt of
run r41, runs/power_5_0.txt of run r57, runs/power_3_0_1g20.txt of r42 and
runs/power_5_0_1g20.txt of r58):

=================================  ==============  ==============  ==============  ==============
Part, mW                           1.06 GHz 3.0    1.06 GHz        1.20 GHz 3.0    1.20 GHz
                                   (r41)           low (r57)       (r42)           low (r58)
=================================  ==============  ==============  ==============  ==============
macros, Liberty                    19.01           37.14           21.24           41.56
macros, fixed figure               27.00           27.00           27.00           27.00
registers                          6.90            6.91            7.77            7.85
clock buffers and gates            2.57            2.69            2.62            2.87
logic                              5.64            5.71            7.39            7.50
``power_mw``                       61.11           79.45           66.02           86.78
=================================  ==============  ==============  ==============  ==============

The static drop, fed at the feed points above, is 1.19% on VDD and 1.13% on VSS at 1.06 GHz
(r57) and 1.18% and 1.09% at 1.20 GHz (r58), at the macros' clock buffers at the top of the row.

The spare plan keeps release 3.0's cells, its six named groups and the ring group whole, and
places 31 further groups instead of 23 within 22.5 um of every register: 37 groups and 524 cells
a grade. The farthest register lies 21.8 um (1.06 GHz, r57, runs/spares_low.txt) and 18.8 um
(1.20 GHz, r58, runs/spares_1g20_low.txt) from its nearest group on the routed layouts, against
release 3.0's 22.8 and 23.5 um.

Core reset report repair
------------------------

Releases 3.1, 4.1 and 5.1 are releases 3.0, 4.0 and 5.0 laid out anew in both grades from RTL
whose register ring carries the core reset report on two lines and holds a clear of ``ERROR``
bit 7 off after a report that software has not read (the interface, sections Core reset in
STATUS and Core reset flag in ERROR). Each keeps its release's die, macro places, pins, power
grid, supply straps and feed points, so a top takes it in the same slot, and ``ID`` still reads
``32'h4D41_0300``. The synthesized netlists differ only in the ring: 13 more flops (8 on
``ring_clk``, 5 on ``clk``) and their logic.

Software sees two changes. Once ``STATUS`` bit 0 has shown a core reset, bit 1 reads 1 in every
read until that reset's renewed snapshot. A write of 1 to ``ERROR`` bit 7 clears it only if
``ERROR`` was read after the report began, so software that reads ``ERROR``, waits for ``STATUS``
bit 1 to read 0 and then writes 1, as the interface's procedure asks, sees no difference, while a
clear that no such read precedes leaves bit 7 set.

Figures of the six layouts (runs r61 to r64, r66 and r67; the document Releases gives every
target):

=====================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                 3.1 1.06 GHz    3.1 1.20 GHz    4.1 1.06 GHz    4.1 1.20 GHz    5.1 1.06 GHz    5.1 1.20 GHz
=====================  ==============  ==============  ==============  ==============  ==============  ==============
power, mW (estimate)   60.84           66.90           61.30           66.91           78.97           86.75
setup at SS, ps        +23.0           +21.8           +32.1           +29.8           +45.2           +26.2
hold at FF, ps         +14.4           +10.4           +15.9           +8.2            +10.2           +13.1
IR drop VDD / VSS, %   0.71 / 0.97     0.87 / 0.98     0.87 / 0.95     1.06 / 1.20     1.43 / 1.31     1.16 / 1.07
placed cells           38,983          42,265          39,259          41,238          38,129          41,535
scan flops             7,240           7,232           7,241           7,239           7,239           7,239
=====================  ==============  ==============  ==============  ==============  ==============  ==============

Not signed off
--------------

Releases 3.1, 4.1 and 5.1 are signed off in both grades by the recorded runs r61 to r64, r66 and
r67 (section Core reset report repair); their DRC ran one draw a layout, and no clean checkout of
their commits was built. ``ID`` does not tell them from releases 3.0, 4.0 and 5.0.

Release 5.0, the low-profile derivative, is signed off in both grades: the recorded runs r57 and
r58 read SIGNOFF PASS, and so did the clean checkout's make signoff and make release in both grades (r59, r60). Its power is 18.3 and 20.8 mW above release 3.0's, because the
macros' views charge each of its sixteen patch macro clocks as much as one of release 3.0's eight.
It starts at 54.5% utilization, not the specification's 52%, which the slot cannot hold. The DRC
deck ran on drawn windows only, and power and IR drop are estimates.

Release 4.0, the compact derivative, is signed off in both grades: the recorded runs r50 and
r51 and the clean checkout's ``make signoff`` (r52, r53) read SIGNOFF PASS, and so did the
release bars of the clean checkout. It starts at 60.1% utilization, not the specification's 52%,
which the slot cannot hold. The DRC deck ran on drawn windows only (runs/r50_r53_release_4_0.rst),
and power and IR drop are estimates, as in release 3.0.

Release 3.0 is signed off in both grades: the recorded runs r41 and r42 and the clean checkout's
``make signoff`` (r43, r44) read SIGNOFF PASS, and so did the release bars of the clean checkout. Its
``rtl`` items pass, so no 'tool:' row stands for it. The DRC deck ran on drawn windows only, in
fewer than the ten draws a grade that were the target (runs/r37_r45_release_3_0.rst), and power
and IR drop are estimates. The paragraphs below are those of earlier releases.

Release 2.1's 1.06 GHz revision is signed off: the recorded run r33 and the clean checkout r35
read SIGNOFF PASS, its ``rtl`` item included, and so did the release bars. The 1.20 GHz revision
is not: its ``rtl`` check's random runs give 51 differences from cycle 280 at interpolator
registers that copies of cloned registers feed (runs r34 and r36), where its base layout passes
the item and the revision changes only the ring. The item stands in signoff/pending as a 'tool:'
row for ``maracas-1g20-eco1``, beside release 2.0's 1.06 GHz row, so that revision reads SIGNOFF
OPEN and its release bars fail on that item alone. The DRC deck ran on drawn windows only
(runs/r31_r36_release_2_1.rst), and power and IR drop are estimates. The paragraphs below are
those of earlier releases.

Release 2.0's 1.20 GHz grade is signed off: the recorded run r28 read SIGNOFF PASS, and so did
the clean checkout r30 and its release bars. The 1.06 GHz grade is not: its ``rtl`` check's random runs give 51 differences at
interpolator registers that its 11 copies feed, where sign-off's equiv check proves the copies
equal to the synthesized netlist. The item stands in signoff/pending as a 'tool:' row, so the
grade reads SIGNOFF OPEN (run r29) and its release bars fail on that item alone. The DRC deck ran
on 138 and 108 of the die's 350 windows (runs/r27_r30_release_2_0.rst), and power and IR drop are
estimates because the macros' views are typical only. The paragraphs below are those of earlier
releases.

The 1.06 GHz grade of release 1.2 is signed off: the whole sign-off run r17 and the clean
checkout r19 read SIGNOFF PASS, and so did the release bars. The 1.20 GHz grade of release 1.2
is not: its ``rtl`` check's random runs give 60 differences at interpolator registers that its
seven copies feed, on a layout whose copies are release 1.1's, which passed the same check. The
item stands in signoff/pending as a 'tool:' row, with the equivalence proofs that stand in for
it, so the grade reads SIGNOFF OPEN and its release bars fail on that item alone (runs r18 and
r20). The DRC deck runs on drawn windows only: ten draws on each grade's layout covered 198 and
201 of the die's 350 windows (runs/r17_r20_release_1_2.rst), and power and IR drop are estimates because the macros'
views are typical only.

Metal revision 1 of the 1.06 GHz grade is signed off: the recorded run r21 and the clean
checkout r23 read SIGNOFF PASS, and so did the release bars. The 1.20 GHz grade's revision is
not, for the same ``rtl`` item behind the same seven copies (50 differences in runs r22 and
r24), which stands in signoff/pending as a 'tool:' row for ``maracas-1g20-eco1``. The revision
changed windows of the die that its DRC draws did not all reach: 7 of 21 in the 1.06 GHz grade
and 6 of 26 in the 1.20 GHz grade (runs/r21_r25_metal_revision_1.rst). Core resets shorter than
four ``ring_clk`` cycles may not show in ``STATUS`` (the specification, section Clocks, resets
and modes).
