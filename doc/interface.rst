MARACAS-ARMC interface
======================

Every stream is a valid/ready link on ``clk``. A beat is transferred in a cycle in which both
``valid`` and ``ready`` are high at the rising edge. A source must hold a beat, valid
included, until it is transferred. A packet ends with the beat that has ``last`` set. Every
output, the ready outputs included, comes from a register, except that ``res_ready`` acts on
the result queue in the cycle in which it is high. Each input stream lands in a two-entry
skid register, so its ready output can be registered without losing throughput. On each of the
four input streams, a ready output that went low because its buffer, slot or candidate store was
full is high again within two cycles after that resource is freed.

Ports
-----

Patch streams
~~~~~~~~~~~~~

One for each list, ``pat0_*`` for list 0 and ``pat1_*`` for list 1.

=================  =====  =====  ================================================================
Port               Dir    Bits   Meaning
=================  =====  =====  ================================================================
patL_valid         in     1      a beat is offered
patL_ready         out    1      the beat is taken at this edge
patL_last          in     1      last beat of the block's patch packet
patL_tag           in     8      block tag
patL_data          in     256    bits 127:0 even stored row, bits 255:128 the next odd row
=================  =====  =====  ================================================================

A packet for N candidates has 32 N beats, in the order of the patch layout of the
specification. One buffer can be loaded while the other is searched. A beat is written in the
cycle after it is transferred, as long as the buffer being loaded does not hold a block
waiting for its search. ``patL_ready`` goes low only when the skid register is full, which
happens while both buffers of the list hold blocks whose search has not ended. A buffer is
freed in the cycle after its block's result is written.

Candidates
~~~~~~~~~~

=================  =====  =====  ================================================================
Port               Dir    Bits   Meaning
=================  =====  =====  ================================================================
cand_valid         in     1      a beat is offered
cand_ready         out    1      the beat is taken at this edge
cand_last          in     1      last candidate of the block
cand_tag           in     8      block tag
cand_width         in     2      W code: 0 = 8, 1 = 16, 2 = 32
cand_height        in     2      H code: 0 = 8, 1 = 16, 2 = 32
cand_mv0_x         in     18     list 0 vector, x, 1/16 sample, two's complement
cand_mv0_y         in     18     list 0 vector, y
cand_mv1_x         in     18     list 1 vector, x
cand_mv1_y         in     18     list 1 vector, y
=================  =====  =====  ================================================================

One beat is one candidate. The first beat is original index 0. The candidate store holds one
block. It takes the next block's packet once the current block's candidate costs are sorted,
so ``cand_ready`` can be low for most of a block's candidate evaluations.

Templates
~~~~~~~~~

=================  =====  =====  ================================================================
Port               Dir    Bits   Meaning
=================  =====  =====  ================================================================
tpl_valid          in     1      a beat is offered
tpl_ready          out    1      the beat is taken at this edge
tpl_last           in     1      last beat of the block's template
tpl_tag            in     8      block tag
tpl_data           in     128    template samples, packed 10 bits each from bit 0 of beat 0
=================  =====  =====  ================================================================

The queue holds 24 templates. ``tpl_ready`` goes low only when the skid register is full,
which happens while all 24 slots hold complete templates. A slot is freed when its copy into
the template register ends, seven cycles after its block is issued.

Results
~~~~~~~

=================  =====  =====  ================================================================
Port               Dir    Bits   Meaning
=================  =====  =====  ================================================================
res_valid          out    1      a result is offered
res_ready          in     1      the result is taken at this edge
res_tag            out    8      the candidate packet's tag
res_count          out    4      candidates used, 1 to 8
res_order          out    24     bits 3 i + 2 to 3 i: original index at rank i
res_cost           out    128    bits 16 i + 15 to 16 i: cost at rank i
res_refined_cost   out    16     cost of the refined centre
res_mv0_x          out    18     refined list 0 vector, mv0 + d
res_mv0_y          out    18
res_mv1_x          out    18     refined list 1 vector, mv1 - d
res_mv1_y          out    18
res_error          out    1      the block was malformed
=================  =====  =====  ================================================================

Ranks at or above ``res_count`` read 0 in both ``res_order`` and ``res_cost``. Results leave
in block order. The result queue has two entries, and a block is issued only when one is
free.

Register ring
~~~~~~~~~~~~~

The ring carries one access a cycle on ``ring_clk`` from node to node. Each node registers
the incoming beat and drives it on ``ring_out_*`` in the next cycle.

=================  =====  =====  ================================================================
Port               Dir    Bits   Meaning
=================  =====  =====  ================================================================
ring_in_valid      in     1      the beat holds an access
ring_in_write      in     1      write (1) or read (0)
ring_in_done       in     1      a node has already served the access
ring_in_hop        in     4      nodes still to pass before the addressed one
ring_in_addr       in     4      register address
ring_in_data       in     32     write data, or read data once done
ring_out_valid     out    1      the same fields, one ring cycle later
ring_out_write     out    1
ring_out_done      out    1
ring_out_hop       out    4
ring_out_addr      out    4
ring_out_data      out    32
=================  =====  =====  ================================================================

A beat with ``valid`` high, ``done`` low and ``hop`` zero is served by this node: a write
updates the register, a read replaces the data with the register's value, and the beat
leaves with ``done`` set. A beat with ``done`` low and ``hop`` not zero leaves with ``hop``
less one. A beat with ``done`` set, or with ``valid`` low, passes unchanged.

A ring reset clears the node with the timing of the core's reset synchronizer (the
specification, section Clocks, resets and modes). When ``ring_rst_n`` falls before rising edge
k of ``ring_clk``, ``ring_out_valid`` is low after edge k + 4, and beats that arrive at edges
k + 4 to m + 2 are dropped, where ``ring_rst_n`` rises before edge m. The beat at edge m + 3 is
the first one that is served or passed on.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ================================================================
Port               Dir    Bits   Meaning
=================  =====  =====  ================================================================
clk                in     1      core clock, 943 ps (1.06 GHz grade) or 833 ps (1.20 GHz grade)
rst_n              in     1      core reset, asynchronous, active low
ring_clk           in     1      ring clock, 10 ns
ring_rst_n         in     1      ring reset, asynchronous, active low
scan_en            in     1      scan shift enable, also the clock gates' test enable
scan_in            in     24     chain inputs; chain 0 is on ring_clk, chains 1 to 23 on clk
scan_out           out    24     chain outputs
=================  =====  =====  ================================================================

Ring registers
--------------

All registers are 32 bits wide and live in the ring domain.

=====  =========  ======  =======================================================================
Addr   Name       Access  Contents
=====  =========  ======  =======================================================================
0x0    ID         RO      ``32'h4D41_0300`` (release 3.0, base-layer revision 3; below for
                          earlier releases)
0x1    CONTROL    RW      bit 0 HOLD: no new block is issued while set; reset 0
0x2    STATUS     RO      bit 0 core in reset (live), bit 1 snapshot stale, bit 2 busy
                          (a block issued and its result not yet written), bit 3 HELD
                          (drained, below), bits 12:8 complete templates queued, 0 to 24 (a
                          template still arriving is not counted), bits 17:16 results queued
0x3    ERROR      RW1C    sticky malformed-block causes, bits 6:0 as in the specification;
                          bit 7 RESET, a core reset seen (from release 2.1, section Core reset
                          flag in ERROR); writing 1 to a bit clears it
0x4    BLOCKS     RO      results delivered since the core reset, modulo 2^32 (snapshot)
0x5    CYCLES     RO      Tsearch of the last finished block, the cycles from the issue
                          of its first evaluation to the registering of its final centre
                          (snapshot), 0 from the renewed snapshot after a core reset until a
                          block finishes
=====  =========  ======  =======================================================================

Other addresses read 0 and ignore writes, as do the bits that the table does not list
(``CONTROL`` bits 31:1, ``STATUS`` bits 7:4, 15:13 and 31:18, and ``ERROR`` bits 31:8).
``STATUS``, ``BLOCKS`` and ``CYCLES`` come from the last snapshot, which the core refreshes
continuously through the handshake; the ring loads one every three ring cycles while the core
runs. A block's causes reach ``ERROR`` and its delivery reaches ``BLOCKS`` within eight ring
cycles. A write to ``CONTROL`` reaches the core within four core cycles after the ring's own
cycle.

A bound of n ring cycles after an event, here and in the sections below, means n x 10 ns after
it, whether the event is on ``clk``, on ``rst_n`` or on the ring, and a read is counted at the
rising edge of ``ring_clk`` at which this node serves it.

Revision in ID
~~~~~~~~~~~~~~

``ID`` reads ``32'h4D41`` in its upper half. Its second byte counts base-layer revisions, which
change every mask, and its low byte counts metal revisions of that base, which change only metal
and via masks:

=======  ==================  ====================================================================
Release  ID                  Layout
=======  ==================  ====================================================================
1.0-1.2  ``32'h4D41_0100``   base-layer revision 1; ``STATUS`` bit 3 reads 0
1.3      ``32'h4D41_0101``   metal revision 1 of base 1: HELD from spare cells, and the
                             40 ns condition on core resets below
2.0      ``32'h4D41_0200``   base-layer revision 2: HELD and the reset report in the RTL
2.1      ``32'h4D41_0201``   metal revision 1 of base 2: ``ERROR`` bit 7 from spare cells
                             (section Core reset flag in ERROR); ``ERROR`` bit 7 reads 0 in
                             releases up to 2.0
3.0      ``32'h4D41_0300``   base-layer revision 3: ``ERROR`` bit 7 in the RTL, and clock gates
                             on the RAMs' clocks, which change no port or register
3.1      ``32'h4D41_0300``   every mask laid anew with the core reset report on two lines and
                             the clear of ``ERROR`` bit 7 held off after an unread report
                             (sections Core reset in STATUS and Core reset flag in ERROR), as
                             in the derivatives 4.1 and 5.1; the ID is that of 3.0, 4.0 and
                             5.0, so it does not tell the repaired releases apart
=======  ==================  ====================================================================

Core reset in STATUS
~~~~~~~~~~~~~~~~~~~~

From release 2.0 every core reset that meets the specification's minimum (``rst_n`` low for four
``clk`` cycles), at any phase of ``ring_clk`` and of the status handshake, shows in ``STATUS``
(the specification, section Clocks, resets and modes, gives the logic and the crossings). Times
are in ring cycles of 10 ns, with the core clock at either grade's period:

- Bit 0 reads the core's reset as the ring's synchronizer sees it, so a reset shorter than a
  ring cycle may not show in it.
- Bit 1 reads 1 from at most five ring cycles after ``rst_n`` falls, and stays 1 until the ring
  loads the renewed snapshot: the first snapshot that the core takes once it has been out of
  reset for 31 core cycles. Bit 1 then reads 0 in the same ring cycle as the fields of the renewed
  snapshot first read, and not again until the next reset. It reads 1 for at least one ring
  cycle.
- Once bit 0 has read 1 for a reset, bit 1 reads 1 in every read until that reset's renewed
  snapshot.
- While bit 1 reads 1, ``BLOCKS``, ``CYCLES`` and bits 2 and 17:8 of ``STATUS`` hold the values
  of the last snapshot taken before the reset, and bit 3 reads 0. These values come from a
  snapshot taken before the reset reaches the core logic, at edge k + 4 of ``clk`` when ``rst_n``
  falls before edge k (the specification, section Clocks, resets and modes). A snapshot taken
  after ``rst_n`` falls and before that edge can replace them once, in the first ring cycles of
  the report, and an older snapshot never does. From the ring cycle in which bit 1 reads 0, they
  hold the renewed snapshot's values: ``BLOCKS`` the count since the reset, so it reads its
  cleared value only once bit 1 has read 1 and then 0, and bit 3 the HELD of a snapshot taken
  after the reset.
- The renewed snapshot's values read from at most eight ring cycles after ``rst_n`` rises.
- These bounds hold when each synchronizer on the way takes two cycles of its clock, as in
  simulation. A synchronizer whose input changes close to its clock edge can take three, which
  adds one ring cycle to the first bound and two to the second. Reads are counted at the ring
  cycle in which this node serves them.
- The core acts on a reset only once it has passed the reset synchronizer, at edge k + 4, and
  takes no renewed snapshot while a reset is in its logic. A later reset that reaches the core
  logic no later than the edge at which the earlier one's renewed snapshot would be taken is
  therefore reported with the earlier one: bit 1 stays 1 until the renewed snapshot that follows
  the later reset, and the earlier reset's renewed snapshot is never read. A later reset that
  reaches the core logic after that snapshot was taken is reported on its own. Bit 1 can then
  read 0 between the two reports, with the fields of the earlier reset's renewed snapshot, but
  only in reads in which bit 0 has not yet shown the later reset. When ``rst_n`` fell more than a
  ring cycle before that snapshot first read, this lasts at most three ring cycles (four when a
  synchronizer takes three cycles).
- Bit 1 can read 1 for as little as one ring cycle, so in release 2.0 software that must see
  every core reset reads ``STATUS`` in every ring cycle from the reset on, rather than
  alternating it with other reads. From release 2.1, ``ERROR`` bit 7 keeps every such reset until
  software clears it (next section), so software may poll at any interval.
- When a ring reset and a core reset overlap, the renewed snapshot's values read from at most
  eight ring cycles after the later of ``rst_n`` and ``ring_rst_n`` rises.
- An error that the core raised before the reset is still in ``ERROR``.

After a ring reset, bit 1 reads 1 until the first snapshot arrives, and ``STATUS``, ``BLOCKS``
and ``CYCLES`` read 0 apart from bits 0 and 1 in that time.
After a ring reset alone, the first snapshot's values read from at most eight ring cycles after
``ring_rst_n`` rises. When a ring reset falls in the report of a core reset, ``STATUS`` bits 2
and 17:8, ``BLOCKS`` and ``CYCLES`` read 0 until the renewed snapshot, in place of the values
held before the core reset.

Core reset flag in ERROR
~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1, ``ERROR`` bit 7 (RESET) is a sticky flag of the core resets that ``STATUS`` bit 1
reports, write-one-to-clear like bits 6:0. The ring computes it in its own domain from signals
that ``STATUS`` already uses (the specification, section Metal revision 1 of base-layer revision
2, gives the logic and the crossings). The rule, counted at the ring cycles in which this node
serves an access:

- Bit 7 reads 1 whenever the core's reset is seen by the ring (``STATUS`` bit 0) or the
  synchronized reset report is high, and from the ring cycle after the renewing flag behind
  ``STATUS`` bit 1 is set or the ring loads a snapshot taken in a core reset. Each of these is
  part of the report of a core reset, and none is raised by a ring reset alone once the ring
  reset has reached the ring's registers (below).
- So for every core reset that meets the minimum (``rst_n`` low for four ``clk`` cycles), at any
  phase of ``ring_clk`` and of the handshake, bit 7 reads 1 in the first read in which ``STATUS``
  bit 1 reads 1 for that reset, or earlier, and so within bit 1's bound: five ring cycles after
  ``rst_n`` falls (six when a synchronizer takes three cycles).
- It then stays 1 until a write of 1 to bit 7 clears it, or the ring is reset. A write of 1
  clears bit 7 only when it is served after the report of every core reset has ended and no
  report has begun since the last read of ``ERROR`` that this node served. A report begins in the
  first ring cycle in which bit 0 or bit 7 can read 1 for it, and a read of ``ERROR`` served in
  that cycle or later returns bit 7 as 1. So a clearing write served while ``STATUS`` bit 1 reads
  1 for a reset leaves bit 7 set, and so does one served after a report that software has not yet
  read. The report ends with the renewed snapshot: with synchronizers of two or of three cycles,
  a clearing write can take effect from the ring cycle in which bit 1 first reads 0, because the
  report level falls at the core clock edge that sends the renewed snapshot.
- Writing 0 to bit 7, or writing any value to another register, leaves it as it is. A write to
  ``ERROR`` clears bits 6:0 and bit 7 each by its own data bit.
- A ring reset clears bit 7 (it reads 0 after a ring reset alone). As for ``STATUS``, reads in the
  four ring cycles after ``ring_rst_n`` falls, before the ring reset reaches the ring's
  registers, may return bit 7 as 1: a snapshot load already under way can take the value that
  the handshake's reset writes into the snapshot, which reads as taken in a reset. When a core reset is still
  being reported as the ring reset ends, bit 7 is set again within the bounds above, counted
  from the rise of ``ring_rst_n``: the report is kept through the handshake's reset, so the ring
  sees it again, and it begins anew.
- Two core resets reported as one (the previous section) are one report and set bit 7 once. A
  reset reported on its own begins a report of its own and sets bit 7 again, even if software
  cleared it between the two.
- Bits 6:0 and every other register read as in release 2.0.

Software that must see every core reset reads ``ERROR`` at any interval, and after each read
with bit 7 set it waits for ``STATUS`` bit 1 to read 0 and writes 1 to bit 7. The write clears
only the reports that the read showed. A reset whose report begins after that read, whether it is
still being reported when the write is served or has ended before it, leaves bit 7 set, and one
that reaches the ring after the write sets it again. In every case a later read finds bit 7 set.

Releases 1.0 to 1.3 showed a core reset only if ``rst_n`` stayed low for at least four ring
cycles (40 ns): a shorter one could be missed by bits 0 and 1, with ``BLOCKS`` reading the count
from before it until a later snapshot and HELD reading 1 with no sign of the reset.

Drain flag
~~~~~~~~~~

``STATUS`` bit 3, HELD, tells software that sets ``CONTROL.HOLD`` to reconfigure the encoder when
the block has drained. Metal revision 1 (release 1.3) added it with spare cells, and release 2.0
has it in the RTL with the same behaviour, apart from the core reset rules above. Releases up to
1.2 read bit 3 as 0.

- The core takes HELD into each snapshot with the other fields: 1 when, at the core clock edge
  that takes the snapshot, HOLD has reached the core (the core's synchronized copy of
  ``CONTROL.HOLD``, the one that stops the issue of a block, is 1) and no block is in flight
  (bit 2's condition is false), and 0 in every other case, in every snapshot taken while the
  core is in reset among them. Since the core issues no block while its copy of HOLD is 1, a
  snapshot that shows HELD stays true until HOLD is cleared.
- The ring reads bit 3 as the HELD of the last snapshot that it loaded while bit 1 reads 0 and
  ``CONTROL.HOLD`` reads 1, and as 0 otherwise. After a ring reset it reads 0 until HOLD is set
  again. Release 1.3 did not mask bit 3 with HOLD, so after a ring reset of the four-cycle minimum
  it could read 1 for a snapshot that the core took with its copy of HOLD from before the reset,
  because the core side of the handshake leaves its reset a few core cycles after ``ring_rst_n``
  rises and the ring's own reset clears HOLD a few ring cycles later.
- A write that sets HOLD reaches the core at most four core cycles after its ring cycle. With
  no block in flight when it does, bit 3 reads 1 within eight ring cycles of the write (at 10 ns
  and a core clock of 943 or 833 ps). A block in flight then, one issued in those four core
  cycles among them, delays it to within eight ring cycles of the cycle in which that block's
  result is written.
- HELD says that no block is in flight, not that every result has left: bits 17:16 can still
  count results queued behind a low ``res_ready``. Software that needs every result delivered
  also waits for bits 17:16 to read 0.
- From the ring cycle after a write that clears HOLD, bit 3 reads 0. A block can only be issued
  once the cleared HOLD has reached the core, so bit 3 reads 0 before the issue of the next block.
- A ring reset clears HOLD and bit 3 together (bit 3 reads 0 from the ring reset on). A core
  reset makes bit 3 read 0 from the cycle in which bit 1 reads 1; HOLD is kept, so after the
  core reset bit 3 reads 1 again from the renewed snapshot, the core being idle.
- ``STATUS`` reads in the four ring cycles after ``ring_rst_n`` falls, before the ring reset reaches
  the ring's registers, may return any value of the snapshot fields, bit 3 among them, because
  the core side of the handshake is already being cleared.
- Software that clears HOLD and sets it again waits eight ring cycles after the clearing write
  before it takes bit 3 as a sign that the block has drained, because until then bit 3 may
  still show the snapshot of the earlier HOLD.

HELD crosses from ``clk`` to ``ring_clk`` like the other snapshot fields: it is held in a core
register that changes only when the core takes a snapshot, and the ring loads it only on the
synchronized toggle of the handshake (the specification, section Clocks, resets and modes).

Requests that meet on one resource
----------------------------------

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
patch beat for the next block while the           written into the other buffer; the searched
current one is searched                           buffer is never written
both buffers of a list hold blocks not yet        ``patL_ready`` stays low until the oldest
searched                                          block's search ends
template write and template read in one cycle     a slot is read only after its packet is
                                                  complete, so the two never meet on one word
template queue full                               ``tpl_ready`` low until the copy of the
                                                  oldest template ends
candidate packet for the next block while the     held in the skid register until the current
current one is searched                           block's candidate costs are sorted
result queue full                                 no block is issued until an entry is free
ring access while the core is in reset            served; status reads as stated above
ring write to ERROR while the core reports a      the new cause is set; write one clears only
new cause                                         causes that were set before this cycle
core reset and ring reset together                each domain restarts as if reset alone
================================================  ==============================================
