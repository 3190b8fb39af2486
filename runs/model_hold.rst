Hold of the ring inputs in the hand-off models
==============================================

Every release so far wrote Liberty models whose hold on ``ring_in_data`` and ``ring_in_hop``, and
on ``tpl_valid`` in the 1.20 GHz grade, read 9 to 15 ps worse at SS and up to 7.6 ps worse at FF
than the routed block, while the other ports agreed within about 1 to 4 ps (runs r08 and r10).
The cause is the timing of gates that have two inputs on one net. The models are now written as
sign-off times such gates, and agree with the routed block within 2.0 ps at every checked port.

What was run
------------

Both grades were built from commit 19a445d with ``make final`` and ``make final GRADE=1g20``
(build/ and build/1g20/). The 1.20 GHz build read the model check's figures of run r10 to the
tenth of a ps. The 1.06 GHz build is not release 1.0's layout, because that commit changed the
grade's cloning, but its model check read within 0.1 ps of run r08. The parasitics came from
``signoff run CONFIG -j 4 --only parasitics`` for each grade (folders so_model_1g06 and
so_model_1g20 under build/), and ``make check-model`` ran on them before and after the fix. The
paths were then taken apart in timing sessions of their own, with sign-off's timer and with the
layout tool on the same netlist, parasitics and constraints.

Cause
-----

The shortest path from each of these ports passes a gate with two inputs on one net:

====================  ==============================================  =====================
Port                  Gate on the shortest path                       Inputs on one net
====================  ==============================================  =====================
``ring_in_data[31]``  ``ring._0680_`` (AO32x1), after the input       A2 and A3, the data
                      buffer
``ring_in_hop[3]``    ``ring._0917_`` (AO33x2), after the input       A1 and B1
                      buffer
``tpl_valid``         ``template_queue.skid._035_`` (OA332x1), three  A2 and A3, the path
                      cells after the input buffer
====================  ==============================================  =====================

Synthesis ties two inputs together in about 6,000 cells of each grade (AO32, OA332 and similar).
Sign-off's timer takes each input's delay from its own library arc. The layout tool, which
writes the models, by default times inputs on one net as switching together, and reads these
gates faster: the AO32 of ``ring_in_data[31]`` 13.1 ps faster at SS (18.9 ps against 32.1) and
6.6 ps at FF, the AO33 of ``ring_in_hop[3]`` 8.4 ps and the OA332 of ``tpl_valid`` 7.5 ps at SS.
The models carried that reading into their hold tables. The layout tool timing the routed block
itself gave the models' slack (57.1 ps at ``ring_in_data[31]`` at SS, against 56.8 in the model
and 70.9 in sign-off's timer), and with the joint timing turned off it gave sign-off's to 0.1 ps.

``ring_in_data[31]`` at SS in the 1.20 GHz build, ps. The routed columns time the block on
sign-off's SS parasitics. The model columns time the SS model as a black box with the reference
register's early arrival as input delay, as the model check does. Derates are 0.95 on the data
and launch clock and 1.05 on the capture clock in every column, in the model inside its table
and on the port drivers. Clock reconvergence pessimism is 0 in every column.

============================================  ============  ============  =============  ============
Line                                          Routed,       Routed,       Model before   Model after
                                              sign-off      layout tool
============================================  ============  ============  =============  ============
launch: reference register's clock, early     59.15         59.16         59.15          59.15
input delay (-min)                            0             0             (in the line   (in the line
                                                                          above)         above)
port, BUFx4 driver and wire                   1.30          1.30          1.25           1.25
input buffer ``input3792`` (BUFx2)            27.96         27.96         in the arc     in the arc
wire and AO32 ``ring._0680_`` A2 to Y, fall   32.15         19.01         in the arc     in the arc
hold buffer ``hold8438`` (BUFx4), wires       35.41         34.81         in the arc     in the arc
data arrival                                  155.97        142.24        60.40          60.40
capture clock: port driver                    4.84          4.84          4.53           4.53
capture clock: tree to                        64.78         64.79         in the arc     in the arc
``ring.ring_out_data[31]``
uncertainty                                   10.00         10.00         10.00          10.00
hold time (SDFHx1, D fall), or the arc        5.48          5.49          -10.96         -24.70
required                                      85.10         85.13         3.57           -10.18
slack                                         70.87         57.11         56.83          70.58
============================================  ============  ============  =============  ============

The model's arc stands for the tree plus the hold time less the data delay from the pin, which
in sign-off's timer is 64.78 + 5.48 - 95.52 = -25.26 ps. The arc before the fix was 14.30 ps
above that: 13.14 in the AO32, 0.60 in the hold buffer, whose input edge was sharper, and 0.56
that remains after the fix. That remainder is mostly the clock port's wire (0.39 ps), which the
arc holds while the check's driver sees only the pin's capacitance, and the table's interpolation
at the check's edges (0.2 ps, at 18.40 ps on the clock and 15.14 ps on the data). With the
drivers' 0.31 and 0.05 ps, the check read -14.04 before and -0.30 after.

At FF the same path read 25.74 ps routed and 18.74 in the model (arc 4.55 against -2.75, of
which 6.61 in the AO32 and 0.24 in the hold buffer), and 25.60 after (arc -2.31). ``tpl_valid``
at SS read 66.91 ps routed and 58.14 in the model: the arc was 156.07 against 145.52, of which
7.47 ps in the OA332, 0.28 in the NOR2 after it and 0.35 of hold time asked by its sharper edge.
After the fix the arc is 147.95, and the clock port's wire (2.1 ps) and the drivers leave -0.6 ps.
At FF the shortest ``tpl_valid`` path goes to ``write_pointer`` through no such gate, and read
-0.6 ps both before and after.

The check itself compares like with like: both sides take the same reference arrival,
uncertainty, drivers, loads and derates, and the routed side is sign-off's timer on sign-off's
parasitics. The 20 ps that it allowed on the pessimistic side hid the fault through two releases.

Fix
---

Commit b3f2196 writes the models through a script in the tool folder that turns the joint timing
off before the views script runs (the tool notes, section Steps). The layout stages keep the
default, so hold repair goes on reading these gates at their faster speed. Commit 517bf0e holds
the check to 5 ps on the pessimistic side as on the optimistic one, and lists its second failing
case. Both failing cases were run on the 1.06 GHz build and failed::

    MODEL SS FAIL (56 missed)        model writer with the driving cell kept, pat0_data[200] setup +36.0 ps
    MODEL SS FAIL (2 missed)         model with inputs on one net timed together (the released way)
    MISS ring_in_hop[3] hold: model 56.0 ps against routed 65.1 ps, -9.2 ps
    MISS ring_in_data[31] hold: model 74.5 ps against routed 89.4 ps, -15.0 ps

After the fix the views' model session on the 1.20 GHz layout reads +18.3 ps of setup, as sign-off
did in run r10, where it read +17.9 before. The check on the 1.20 GHz build::

    ring_in_hop[3]     ring_clk  inp        0 hold        72.7      72.4    -0.3
    ring_in_data[31]   ring_clk  inp        0 hold        70.9      70.6    -0.3
    largest setup difference: -1.6 ps at tpl_tag[7]
    largest hold difference: +1.3 ps at tpl_tag[7]
    MODEL SS PASS

Model less routed slack, ps (``make check-model`` on the builds and parasitics above):

=========================  =========  ===============  ===============  ===============  ===============
Port and check             Corner     1.06 GHz before  1.06 GHz after   1.20 GHz before  1.20 GHz after
=========================  =========  ===============  ===============  ===============  ===============
``ring_in_data[31]`` hold  SS         -15.0            -0.4             -14.0            -0.3
``ring_in_hop[3]`` hold    SS         -9.2             -0.4             -9.1             -0.3
``tpl_valid`` hold         SS         -1.1             -1.1             -8.8             -0.6
``pat1_valid`` setup       SS         -3.7             +0.7             +0.6             +0.6
``ring_in_data[31]`` hold  FF         -7.6             -0.3             -7.0             -0.1
``ring_in_hop[3]`` hold    FF         -4.1             -0.2             -4.0             -0.2
largest setup              SS         -3.7             -2.0             -1.6             -1.6
largest hold               SS         -15.0            -1.2             -14.0            +1.3
largest hold               FF         -7.6             -1.1             -7.0             +1.3
=========================  =========  ===============  ===============  ===============  ===============

The TT models, which ``make check-model`` does not run, were compared by hand after the fix:
within 1.6 ps in setup and 1.3 ps in hold in both grades.

What the top must allow for
---------------------------

Nothing beyond what the integration notes already ask. The models now give the block's
ports as sign-off times them, and as a top that times the block flat will. Whether two inputs on
one net make such a gate faster in silicon than its single-input arcs was not measured. On the
joint reading the block still meets hold at these ports with room to spare: ``ring_in_data[31]``
keeps 18.9 ps at FF in the 1.20 GHz build, against 25.7 ps on sign-off's reading.

Not checked
-----------

No whole sign-off run was made, and the check covers only its listed ports. The 1.06 GHz figures
are on the build of 19a445d, not on release 1.0's layout, whose models stay as released.
