MARACAS-ARMC specification
==========================

MARACAS-ARMC is the template-matching merge-candidate reorder and refinement engine of a
video encoder. For every coding block it predicts a one-sample-thick template (the row above
the block and the column to its left) for each of up to eight bi-prediction merge candidates,
compares each prediction with the reconstructed template by the sum of absolute differences
(SAD), sorts the candidates by cost and refines the best one by a cross search. One instance
sits in each of the four encoding pipelines of a data-center transcoder. The block is hardened
flat on ASAP7 as the level ``maracas``, whose top module has the same name, in two grades: at
1.06 GHz (943 ps) on the core clock ``clk``, and at 1.20 GHz (833 ps) for a faster grade of the
transcoder, in the same slot (section Grades).

The port list, the transfer rules and the ring registers are in the interface description.
This document states the function, the timing of the search and the implementation plan.

Function
--------

Block and candidates
~~~~~~~~~~~~~~~~~~~~

A block has a width W and a height H, each 8, 16 or 32 samples (size codes 0, 1 and 2), and
1 to 8 candidates. A candidate holds one motion vector for each reference list, ``mv0`` and
``mv1``, as 18-bit two's-complement numbers in 1/16 sample. Samples are 10-bit unsigned.

A block is started when three inputs are complete for it: its reference patches on both
lists, its reconstructed template and its candidate set. The four streams are matched by
order, so the n-th packet of each stream belongs to the n-th block. Every beat carries the
block's 8-bit tag. The tag of a packet's first beat is the packet's tag, and the four packet
tags are compared when the block is issued.

Template positions
~~~~~~~~~~~~~~~~~~

The template has W + H samples. Template sample i, for i < W, lies at (x, y) = (i, -1)
relative to the block's top-left sample. Template sample W + j, for j < H, lies at
(-1, j).

Prediction
~~~~~~~~~~

For a vector v = (vx, vy) in 1/16 sample and a template position (x, y), the reference
position is (x + vx / 16, y + vy / 16). With ix = (x * 16 + vx) >> 4, fx = vx & 15, and
likewise for y (arithmetic shifts), the four taps are A = R(ix, iy), B = R(ix + 1, iy),
C = R(ix, iy + 1) and D = R(ix + 1, iy + 1), and the prediction is the bilinear filter with
the horizontal result kept at full precision and the vertical result rounded::

    h0 = (16 - fx) * A + fx * B
    h1 = (16 - fx) * C + fx * D
    P  = ((16 - fy) * h0 + fy * h1 + 128) >> 8

Because h0 and h1 are exact, the same value results when the vertical filter is applied
first, which the left template uses (see Patch layout).

The two lists are averaged and compared with the reconstructed template sample T::

    Pbi  = (P0 + P1 + 1) >> 1
    cost = sum over the W + H template samples of |Pbi - T|

A cost fits 16 bits (at most 64 x 1023 = 65,472). The cost 65,535 (``16'hFFFF``) is kept for
positions that cannot be evaluated and is never produced by a real evaluation.

Sorting
~~~~~~~

The candidates are sorted by ascending cost. Equal costs keep the order of their original
index, so the lower index comes first. The result reports for each rank the original index
(``res_order``) and the cost (``res_cost``).

Refinement
~~~~~~~~~~

The candidate at rank 0 is refined by a cross search around a centre offset d, which starts
at (0, 0) with the rank-0 cost. A neighbour at offset d + s is evaluated with the vectors
``mv0 + (d + s)`` and ``mv1 - (d + s)``, because both vectors of a merge candidate are taken
to lie on one motion trajectory through the current block. There are three rounds: two
integer rounds with a step of 16 (one sample) and one quarter-sample round with a step of 4.
Each round evaluates four neighbours in the order left (-step, 0), right (+step, 0), up
(0, -step) and down (0, +step), whether or not a position was evaluated before. The best
neighbour is the first one in that order with the least cost. The centre moves to it only if
its cost is strictly less than the centre's cost. The offset therefore stays within
plus or minus 36 (2.25 samples) on each axis.

A neighbour whose list 0 or list 1 vector component leaves the 18-bit range
(-131,072 to 131,071) gets the cost 65,535 and so never wins. It is still given its
evaluation slot, so the search time does not change.

The result carries the refined vectors ``mv0 + d`` and ``mv1 - d`` and the centre's final
cost.

Malformed blocks
~~~~~~~~~~~~~~~~

A block whose packets disagree is still searched on the data that it has, in the same time,
and its result has ``res_error`` set. The causes, each with a sticky bit in the ring's
``ERROR`` register, are:

============  ==============================================================================
Bit           Cause
============  ==============================================================================
0 TAG         the four packet tags differ (the result carries the candidate tag)
1 PATCH0      the list 0 patch has other than 32 N beats, with N the candidates used
2 PATCH1      the same for list 1
3 TEMPLATE    the template has other than ceil(10 (W + H) / 128) beats
4 SIZE        a size code of 3 in the first candidate beat (searched as 32), while a code of 3
              in a later beat sets only MIXED
5 MIXED       the size fields of any later beat of one candidate packet, beats past the eighth
              included, differ from the first beat's (which are used), with the codes compared
              as written, so a 3 differs from a 2
6 COUNT       more than eight candidate beats (the first eight are used)
============  ==============================================================================

The candidate store stops at eight entries, the patch writer at word 255 and the template
writer at five words per packet. Further beats are accepted and discarded up to the beat
with ``last`` set, so exactly one packet of each stream is consumed for each block and the
next block stays paired. Beat counts saturate (511 for a patch, 7 for a template, 15 for
candidates), so an overlong packet of any length is still reported. Words that a short patch
did not write hold older data, and template words that a short template did not carry are
loaded as zero, so the costs, order and vectors of a result with ``res_error`` set are not
specified. Its tag, count and error flag are. The causes are set in ``ERROR`` when the block
is issued.

Search timing
-------------

Evaluation
~~~~~~~~~~

One evaluation predicts the whole template for one pair of vectors. Each list has
``LANES`` = 8 sample lanes. A strip is read from the patch RAMs at one 128-bit word per bank
and cycle, and a strip of S samples takes R(S) cycles: R(32) = 4, R(16) = 2 and R(8) = 2. An
evaluation covers the above strip and then the left strip, so it takes
E = R(W) + R(H) cycles: 8 at 32x32, 6 at 32x8 and 4 at 8x8. Lanes that have no group to
compute in a cycle carry no valid data.

Candidate latency
~~~~~~~~~~~~~~~~~

The candidate latency L is counted from the cycle in which an evaluation is issued into
stage S0 to the cycle in which its cost is registered in the sorter or in the round compare.
It is the same for a candidate and for a refinement neighbour, and it must not exceed 20
cycles. The pipeline gives L = E + 9 (see Pipeline), which is 17 at 32x32 and leaves three
cycles of the bound for transport stages. The workload run of the testbench measures the same
value (bench run ``+test=workload`` in the sign-off run r07).

Block time
~~~~~~~~~~

Candidates are issued every E cycles. The first refinement round is issued in the cycle
after the last candidate's cost is registered, and each later round in the cycle after the
previous round's last cost is registered, because the compare and the next-centre select
take that one cycle. From the issue of the first evaluation, the final centre is therefore
registered after::

    Tsearch = (N + 8) E + 4 L + 4

cycles, 200 at 32x32 with eight candidates. The time depends only on W, H and N.

Blocks are searched one at a time. A block is issued when its three inputs are complete, the
previous block's result has been written, a result queue entry is free and ``CONTROL.HOLD``
is clear. A block that waits only for a result queue entry, or only for ``CONTROL.HOLD``, is
issued within three cycles after the result that frees the entry is transferred, or after the
cleared HOLD reaches the core. A packet's last beat is written in the cycle after it is
transferred, and the block can be issued in the cycle after that. Its first evaluation is
issued nine cycles later, once the five template words have been copied into the template
register. The result is written at the end of the cycle in which the final centre is registered
and is offered from the next cycle. For an idle engine, a block whose last input beat is
transferred at rising edge k of ``clk`` therefore has ``res_valid`` high at edge::

    k + Tsearch + 12 = k + (N + 12) E + 52      (with L = E + 9)

which is k + 212 at 32x32 with eight candidates and k + 104 at 8x8 with one candidate. The
register ``CYCLES`` reads Tsearch for the last finished block. The directed run of the
testbench checks the result time and ``CYCLES`` of each of its 142 blocks, which cover every W
and H with one, eight and a third candidate count, against these two formulas, and every block
matches (bench run ``+test=directed`` in the sign-off run r07).

Pipeline
~~~~~~~~

The sequencer computes the issue bundle (centre plus neighbour offset, window offsets and
phases of both lists) in the cycle before the issue and holds it in registers during the issue
cycle. Each list's patch read then reads one word per bank in every cycle of the evaluation,
the first word addressed straight from the bundle and the others from its own read counter,
and each word read gives one group of ``LANES`` samples, except the second word of a strip of
8, which carries none. The table gives, as built, the cycle in which each stage works on the
group read in cycle j (0 to E - 1), counted from the issue cycle, and the registers that it
loads at the end of that cycle.

=====  ==========  ============  ==========================================  ==========================
Stage  Name        Cycle         Work                                        Registers loaded
=====  ==========  ============  ==========================================  ==========================
S0     issue       j             macro address and enable                    macro address, read
                                                                             controls (``access_*``)
S1     read        j + 1         macro clock-to-output, buffer and bank      newest window word
                                 select                                      (``newest_row*``), window
                                                                             start (``slot_*``)
S2     align       j + 2, j + 3  start decode while word j + 1 arrives,      ``align_*``, then
                                 then selection of LANES + 1 samples of      ``lane_row*``
                                 each row
S3     filter 1    j + 4         along the stored row, full precision        ``filtered*``
S4     filter 2    j + 5         across rows, plus 128 and shift right 8     ``prediction``, template
                                                                             select
S5     average     j + 6         bi average less the template sample, as     ``lane_difference``
                                 one sum
S6     tree        j + 7         sum of the magnitudes over the lanes        ``total``
S7     accumulate  j + 8         cost over the groups of one evaluation      ``cost``, ``cost_valid``
S8     sort        E + 8         insertion into the sorter, or the round's   sorter entries,
                                 compare and centre select                   ``best_cost``
=====  ==========  ============  ==========================================  ==========================

The alignment takes two cycles because the nine samples of a group can reach into the word
after its own, so the select waits until that word is the newest of the three-word window.
The phase across and the group controls run one cycle ahead of the samples, so that the
template select is registered beside the SAD tree in S4. ``cost_valid`` of an evaluation is
therefore high in cycle E + 8, and the sorter or the round compare registers the cost at the
end of that cycle, which gives the latency L = E + 9. The sequencer's latency assertions hold
every returned cost to exactly that cycle in every bench run.

The evaluation pipeline never stalls. A block is issued only when its patches, its template
and its candidates are complete and a result queue entry is free, so back-pressure stops at
the stream ports and at block issue. Valid bits travel with the data.

Throughput
~~~~~~~~~~

A 32x32 block with eight candidates carries 256 patch beats on each list, so with patches at
one beat a cycle a block is accepted every 256 cycles. The search of one block overlaps the
patch load of the next, which is written into the other buffer. A patch buffer is freed in
the cycle after its block's result is written, the candidate store once the block's
candidate costs are sorted, and a template slot once its copy into the template register
ends, so the next block's packets enter during the search. With all inputs waiting, a block
is issued every Tsearch + 10 cycles (210 at 32x32 with eight candidates), well within the
256 cycles of the patch load. The workload run of the testbench measures the mean interval
between results over a steady stream of such blocks, reported as the figure
``block_cycles`` and held to at most 256. It measures 256 cycles, the rate of the patch load
(bench run ``+test=workload`` in the sign-off run r07).

Sizing
~~~~~~

At 8 lanes a strip of 32 needs four groups and four reads per bank, so lanes and reads are
matched. At 7 lanes an evaluation takes 10 cycles, the candidate latency becomes 19 cycles
before any transport stage and the block search reaches about 262 cycles, so 7 lanes miss
both bounds and 6 lanes miss them further. At 9 or 10 lanes the reads still take four cycles
a strip and the extra lanes stand idle. ``LANES`` is therefore 8.

The first synthesis at eight lanes gave 28,232 cells, 7,204 of them flops (synthesis cell
table), and the routed layout of release 2.0 holds 38,545 cells without fill, decaps, taps
and the 412 spare cells (run r27; 37,418 in release 1.2, run r17, and 36,794 in release 1.0,
run r07). Both are well below the
estimates that the block was planned with, 33,600 cells after synthesis from the unit estimates
and 50,000 placed. The lane count is not raised to fill that estimate, because lanes beyond
eight would stand idle and bring no bound closer, and no logic is added to reach a size. The
size estimate is instead corrected to the measured counts.

Memories
--------

Patch buffers
~~~~~~~~~~~~~

Each list has two buffers of two ``fakeram_256x128`` macros (single port, 256 words of 128
bits). While one buffer is searched, the next block's patch is written into the other. The
two macros of a buffer are banks by row parity, so rows r and r + 1 of a strip are read in
one cycle from different banks.

Patch layout
~~~~~~~~~~~~

For each candidate c and list, the patch holds two strips of 8 stored rows by 48 samples.
Each stored row takes four words of 12 samples, sample k of a word in bits
10 k + 9 to 10 k, with bits 127 to 120 zero. With (bx, by) = (mv >> 4) for that list's
vector of candidate c:

* Above strip (strip 0): stored row r (0 to 7) is reference row by - 4 + r, and its sample
  s (0 to 47) is reference column bx - 3 + s.
* Left strip (strip 1), stored transposed: stored row r is reference column bx - 4 + r, and
  its sample s is reference row by - 3 + s.

The taps of an above-template sample at offset d from the candidate vector lie in stored rows
3 + ((v + d) >> 4) - (v >> 4) and the next one (v the y component), which is 0 to 7, and the
samples along the row likewise start at the template position plus 0 to 6.

Row r of strip k of candidate c is stored in bank r & 1 at word
32 c + 16 k + 4 (r >> 1) + w, for word w = 0 to 3 of the row. A patch beat carries the same
word of an even row (bits 127 to 0) and of the next odd row (bits 255 to 128), and is written
to both banks at one address. Beat b of a packet goes to address b, so the beats of candidate
c are beats 32 c to 32 c + 31, and eight candidates fill the 256 words.

Template queue
~~~~~~~~~~~~~~

Two ``fakeregfile_128x64`` macros (one read and one write port) side by side form a queue of
128 words by 128 bits. It holds 24 templates in slots of five words. The W + H samples of a
template are packed densely, 10 bits a sample, template sample 0 first, from bit 0 of the
first beat, in ceil(10 (W + H) / 128) beats (5 at 32x32, 2 at 8x8). Unused high bits of the
last beat are zero. Before a block starts, its template is copied into a 640-bit template
register beside the SAD tree. A read never addresses the word being written in the same
cycle, because a slot is read only after its packet is complete.

Clocks, resets and modes
------------------------

========  =========  ========================  =================================
Clock     Port       Period                    Setup and hold uncertainty
========  =========  ========================  =================================
core      clk        943 ps (func), 10 ns      28 ps (300 ps in shift) and 10 ps
                     (shift)
ring      ring_clk   10 ns                     300 ps and 10 ps
========  =========  ========================  =================================

In the 1.20 GHz grade the core clock runs at 833 ps in ``func``, with the same uncertainty;
every other clock, mode and budget is as above (section Grades).

The two clocks are asynchronous. The ring holds its registers in its own domain. Single
control bits reach the core through two-flop synchronizers, and core status reaches the ring
as a held snapshot qualified by a toggle handshake, so a ring access never waits on the core. The
snapshot carries the drain flag HELD, which metal revision 1 added and base-layer revision 2 has in
the RTL (sections Metal revision 1 and Base-layer revision 2).

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is released through a
reset synchronizer in its own domain. The logic uses synchronous resets, because no ASAP7
scan flop has an asynchronous one. The ready outputs take their reset one cycle before the
rest of the logic and leave it in the same cycle, so no beat is accepted in the cycle that
the reset clears it.

Each synchronizer samples its reset input with two flops. When ``rst_n`` falls before rising
edge k of ``clk``, the ready outputs are low after edge k + 3 and the core logic is cleared
from edge k + 4 on. A beat transferred at edge k + 3 or earlier is taken and then discarded
by the reset. ``res_valid`` is cleared with the core logic at edge k + 4, so a result can still
be transferred at edge k + 4, and it counts as delivered. When ``rst_n`` rises before edge m,
the logic runs from edge m + 3 and the ready outputs are high after it, so the first beat can
be transferred at edge m + 4. Outputs are not defined before the first reset has taken effect.
``rst_n`` must stay low for at least four ``clk`` cycles, and ``ring_rst_n`` for at least four
cycles of each clock, with both clocks running, because it also resets the core side of the
status handshake.

The ring sees a core reset through two levels, the reset and its report, and through the
snapshots. Releases up to 1.3 had only the first and the snapshots, so a reset shorter than four ``ring_clk`` cycles could
be missed by ``STATUS``; from base-layer revision 2 every reset that meets the four-cycle minimum
above is reported, at any phase of ``ring_clk`` and of the handshake:

- The core register ``ring.report_parity`` alternates between successive reports: it toggles
  when the core's reset (``core_reset_sync.reset``) rises with no report raised. Each report and
  the reset level that belongs to it go to the ring on the line of that parity, so a reset that
  reaches the core logic just after the renewed snapshot of an earlier one is never taken for the
  report that the snapshot ended.
- ``ring.reset_line`` (two bits) carries the core's reset, a core cycle late, on the line of its
  report. Each bit crosses to the ring through a two-flop synchronizer
  (``ring.core_reset_sync_even`` and ``_odd``), and their OR reads as ``STATUS`` bit 0. A reset
  shorter than a ring cycle may not show there.
- ``ring.report_line`` (two bits) carries the report level on the line of its parity. The level
  is set by the core's reset and cleared by the renewed snapshot, the first snapshot taken once
  the core has been out of reset for 31 cycles (a five-bit count, ``ring.reset_settle``, which
  holds back only that snapshot). It is therefore high for at least 33 core cycles, 27.5 ns at 833
  ps, longer than two ring cycles at either grade's period and in ``shift``. Each bit crosses to
  the ring through a two-flop synchronizer (``ring.reset_report_sync_even`` and ``_odd``): a
  single level, sampled high at least once a ring cycle before the renewed snapshot can be loaded,
  since that snapshot's toggle leaves the core only as the level falls and passes a synchronizer
  of the same length, followed by the load's register.
- The snapshot carries ``ring.snapshot_renewed``, 1 only in the renewed snapshot, and
  ``ring.snapshot_parity``, the parity of the report that the snapshot belongs to, beside
  ``ring.snapshot_reset`` (taken in the reset) and ``ring.snapshot_held``. Like the other snapshot
  fields they change only when the core takes a snapshot and are read by the ring only in the
  cycle in which it loads one, on the synchronized toggle: a qualified crossing.
- The ring register ``ring.status_renewing`` has a bit for each line. A bit is set while its
  line's synchronized reset or report level is high, or when the ring loads a snapshot of that
  parity taken in the reset, and cleared when the ring loads the renewed snapshot of that parity.
  The load wins when both fall in one cycle, since the level seen then is the one that the
  renewed snapshot ended. A later reset is on the other line, so it keeps its own bit set, and
  the two lines may resolve in either order. The reset level sets the bit too because the report
  level rises a core cycle after it, and a snapshot taken in the reset can load before either
  level is seen. The reset level has fallen long before the renewed snapshot is loaded, 31 core
  cycles and a synchronizer's delay after the reset ends.
- A handshake reset keeps a report that is already raised, on line 0, so that a renewed
  snapshot follows it. Cleared there instead, a report still in its synchronizer could set
  ``status_renewing`` after the ring's reset with no renewed snapshot to clear it. ``STATUS`` bit
  1 reads ``core_reset_seen || status_reset || status_renewing != 0``, and bit 3 reads HELD only
  while bit 1 reads 0.
- ``ERROR`` bit 7 is the register ``ring.reset_flag``, set by every term of bit 1 (``status_reset``
  only through the load of a snapshot taken in the reset, since the ring reset also sets it) and
  read together with the two synchronized levels. ``ring.reset_unread`` is set when a report
  begins on either line, that is when a line's reset level, report level or renewing bit first
  reads 1 (``ring.report_active_last`` holds the previous cycle's), and cleared by a served read
  of ``ERROR``, which wins in the same cycle because such a read already shows the report. While
  ``reset_unread`` is set, a write of 1 to bit 7 leaves it set.

So bit 1 reads 1 from at most five ring cycles after ``rst_n`` falls until the renewed snapshot is
loaded, at most eight ring cycles after ``rst_n`` rises, for at least one ring cycle; ``BLOCKS`` and
the other snapshot fields keep their values from before the reset for as long as bit 1 reads 1,
and hold the renewed snapshot's from the cycle in which it reads 0. The bounds assume that each
synchronizer takes two cycles of its clock, as in simulation; one that takes three adds a ring
cycle to the first and two to the second. Once bit 0 has shown a reset, bit 1 reads 1 until that
reset's renewed snapshot. Two resets are reported as one when the later one reaches the core
logic (edge k + 4) no later than the edge at which the earlier one's renewed snapshot would be
taken, since the core takes no renewed snapshot while a reset is in its logic; a later one is
reported on its own, on the other line. The interface, sections Core reset in STATUS and Core
reset flag in ERROR, states the same for software. The bench's short-reset run checks it at the
four-cycle minimum over start phases across the handshake and ``ring_clk``, and the ring-level
benches check it over the placements of a second reset around the renewed snapshot (the test
plan, sections Ring-level bench of the core reset report and Report bench).

A core reset alone empties the patch buffers, the template queue, the candidate store, the
pipeline and the result queue; results still queued are lost. All four stream sources must
then restart with the same block, at a packet boundary, resending any packet that the reset
discarded, because the streams are paired by order and a source that resumes with a
different block would stay mispaired for good. The tags flag a pairing that is still wrong.
The ring keeps running, and its status reads the core as in reset.

A ring reset alone restores the ring registers, and the core keeps running. The core side of
the status handshake is reset by the ring reset, synchronized into ``clk``, and not by the
core reset, so a core reset cannot clear a snapshot that the ring is loading, and the ring
loads no snapshot until the core side has left its reset.

Modes and clock gates
~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``func`` the scan enable is low and every clock gate
follows its enable. In ``shift`` the scan enable is high, which opens every clock gate, and both
clocks run at 10 ns. The clock gates are ICG cells behind ``maracas_clock_gate``, each with its
test enable on ``scan_en``. The RTL has the 36 gates below, and the synthesized netlist holds
exactly these (synthesis cell table).

===================  ==========================  =====  ===========================  =============================
Gate                 Module                      Count  Enabled when                 Registers clocked
===================  ==========================  =====  ===========================  =============================
``entry_gate``       ``maracas_skid``            8      the entry takes a beat       one entry of a skid register,
                                                                                     two for each of the four
                                                                                     input streams
``data_gate``        ``maracas_template_queue``  1      a queue word is fetched for  staging register of the
                                                        the template copy            template copy
``lane_gate``        ``maracas_patch_read``      2      an evaluation is issued,     the list's read, window and
                                                        read or in the lanes         alignment registers
``filter_gate``      ``maracas_patch_read``      2      a valid group's rows are in  the first filter of the list's
                                                        the lane registers           eight interpolators
``prediction_gate``  ``maracas_patch_read``      2      a valid group is in the      the second filter of the
                                                        first filter                 list's eight interpolators
``ram_gate``         ``maracas_patch_ram``       8      the RAM is read or written   the patch RAM's clock pin
``write_gate``       ``maracas_template_ram``    2      the file is written          the template file's ``wclk``
``read_gate``        ``maracas_template_ram``    2      the file is read             the template file's ``rclk``
``sum_gate``         ``maracas_sad``             1      a group is in flight         template select, differences,
                                                                                     tree and cost
``word_gate``        ``maracas_sad``             5      the copy writes that word    one 128-bit word of the
                                                                                     template register
``sort_gate``        ``maracas_sorter``          1      a clear, an insert or reset  sorter entries
``head_gate``        ``maracas_result``          1      the head is free or taken    result head register
                                                        and a result waits
``spare_gate``       ``maracas_result``          1      a result is written          second result register
===================  ==========================  =====  ===========================  =============================

The 256-bit patch entries of the skid registers therefore clock only on a transfer. A RAM's
gate is enabled by exactly the enables that the RAM itself takes (``ce_in``, ``wen_in``,
``ren_in``), so its clock runs in every cycle that accesses it and in no other, and its read
data holds in between as it does with the enable low. The interpolators' two stage gates follow
the group's valid bit through S3 and S4, so the filters load only the rows of a valid group.
``res_ready`` reaches the result head register only through the enable of its gate, which
keeps the load of that input low.

The gates are synthesized as ``ICGx1_ASAP7_75t_R``. A gate sits near the root of its tree, about
160 ps ahead of the registers, so a gate whose enable comes from an input port has little of the
port's budget left. After the tree, the layout's clock-tree stage gives every gate whose enable
slack is under 20 ps the LVT gate (SLVT in the 1.20 GHz grade), whose setup time at SS is 16 ps
(23 ps) shorter: both template skid entry gates in the 1.06 GHz grade, and those and the result
head gate in the 1.20 GHz grade (runs r27 and r28). In release 3.0 they are both template skid
entry gates, the sorter's gate and both template files' write gates in the 1.06 GHz grade, and
in the 1.20 GHz grade both template skid entry gates, the sorter's, one patch writer skid entry's,
both lanes' and the gates of three patch RAMs of list 0 (runs r41 and r42). Release 2.0's
first layout of the 1.20 GHz grade, without this, missed setup by 9.2 ps from ``tpl_valid`` to
the template skid's gate.

Scan chains
~~~~~~~~~~~

Every flop is a scan flop. The synthesized flops are replaced by ``SDFH`` scan flops after the
floorplan, and the chains are stitched by location after global placement. There are 24
chains, each within one clock domain and at most 500 flops long. Chain 0 holds the whole
``ring_clk`` domain. Chains 1 to 23 cut the ``clk`` domain into east-west bands of equal flop
count, in the order of their pins up the east edge, and each band runs west along its lower
half and back east along its upper half, so that both ends of a chain lie near its pins. The
first stage of a synchronizer is always followed in its chain by its own second stage. The
lengths of release 2.0's layouts (runs r27 and r28), with 11 and 7 register copies of the
cloning, are:

==========  ============  ===================  ===================
Chains      Clock         1.06 GHz, flops      1.20 GHz, flops
==========  ============  ===================  ===================
0           ``ring_clk``  123                  123
1 to 23     ``clk``       307 to 311, 7,104    307 to 309, 7,100
all                       7,227                7,223
==========  ============  ===================  ===================

In the 1.06 GHz grade chain 1 holds 307 flops, chains 8, 16 and 21 hold 308 and chain 12
holds 311, the others 309. Release 1.2's 1.06 GHz layout (run r17) had 119 flops on chain 0 and
7,206 in all. The spare flops are on no chain. Metal revision 1 (release 1.3) made two of them functional registers
(``snapshot_held`` on ``clk`` and ``status_held`` on ``ring_clk``, section Metal revision 1), whose
SE pins carry a reset term and whose SI pins stay tied low, so in that revision every flop but
those two was on a chain. Base-layer revision 2 has those registers and the reset report's in the
RTL, so they are scan flops like every other and the stitcher puts them on chains by location:
``ring.reset_report_sync``'s two stages and ``ring.status_renewing`` and ``ring.status_held``
on chain 0 with the rest of ``ring_clk``, and ``ring.reset_report``, ``ring.reset_settle``,
``ring.snapshot_renewed`` and ``ring.snapshot_held`` on the ``clk`` chains. Only the spare flops
are off the chains, and ``make check-scan`` shifts every chain of both layouts (runs r27 and r28).

Release 2.1 (section Metal revision 1 of base-layer revision 2) stitches one spare flop, the
``ERROR`` bit 7 flag, into chain 0 by rewiring in metal: its SI takes the output of one neighbour
on the chain and its output drives the next one's SI, and its SE joins a scan enable net beside
it. Chain 0 then holds 124 flops in both grades and 7,228 (1.06 GHz) and 7,224 (1.20 GHz) flops
are on the chains; every other chain is as in release 2.0.

Release 3.0 has the flag in the RTL and the clock gates' test enables on ``scan_en``, and clones
10 lane-group registers in both grades. Its chains hold 7,227 flops in each grade, chain 0 124,
and the longest chain 310 (runs r41 and r42, ``make check-scan``). Release 3.1's ring has 13 flops
more, 8 of them on ``ring_clk``, and clones 10 and 2 registers, so its chains hold 7,240 flops
(1.06 GHz, run r61) and 7,232 (1.20 GHz, run r62), chain 0 132 and the longest chain 310.

``SDFH`` flops have only an inverted output, so a chain of odd length returns the complement
of the bits shifted in. The longest chain is loaded in at most 311 shift cycles, 3.11 us at
10 ns.

Floorplan
---------

The outline is 3.5:1, east-west, sized from 52% utilization at RTL freeze. List 0 lies in the
west half and list 1 in the east half as mirror images. Each list's four patch macros stand
upright, flush with the north edge, pins facing a routing channel, with their patch pins on
the north edge above them. The aligners sit below and beside their macros, the interpolators
between them and the centre. Averaging, the SAD tree, the template register, the sorter and
the sequencer sit in the centre next to the candidate and result pins on the south edge. The
template macros and the template pins are at the west edge, the ring and the scan pins at the
east edge. Signals may use M1 to M7, and M8 and M9 are left to the top. The router takes
signals on M2 to M7 only, because M1 holds the cells' own wiring and a signal routed on it broke the
V0 rule at a cell contact.

Outline
~~~~~~~

The outline follows from the synthesized netlist, the macros, the starting utilization of 52%
and the aspect ratio of 3.5:1, which the die holds because the die is what the top places. The
standard cells of the netlist cover 4,470.5 um2, which is the 16,028.4 um2 of the synthesis area
report less the 11,557.9 um2 that the macros' Liberty views state. The macros' LEF outlines
cover 11,797.6 um2 (eight of 16.72 x 84.0 um and two of 8.36 x 33.6 um). The die height is a
whole number of steps of 2.16 um, eight rows of 0.27 um, so that rows, the macros' M4 pins and
the core's top edge share one grid, and one step is kept as the margin between core and die. The
die height that gives the needed core area exactly at 3.5:1 is 97.33 um, and it is rounded to
the nearest step. The die width, 3.5 times the height, is then a whole number of 0.054 um sites
(140 sites a step), although not a whole number of steps. Rounding to the nearest step rather
than up keeps the start within a fraction of a point of 52%.

=====================  ===============  ===================================================
Quantity               Value            Derivation
=====================  ===============  ===================================================
needed core area       31,284.9 um2     (4,470.5 + 11,797.6) um2 / 0.52
exact die              340.67 x 97.33   (3.5 h - 4.32)(h - 4.32) = 31,284.9
die height             97.20 um         45 steps, the nearest to 97.33 um
die width              340.20 um        3.5 x 97.20 um, 6,300 sites
die area               33,067.4 um2     aspect 3.5:1
core width             335.88 um        die width less 2 x 2.16 um
core height            92.88 um         die height less 2 x 2.16 um
core area              31,196.5 um2     52.1% filled at the start
=====================  ===============  ===================================================

The floorplan stage computes the same figures from the netlist and prints them in its log, and
the sign-off run r05 (runs/r05_outline_signoff.rst) measures the same die and core.

Macros
~~~~~~

All ten macros stand flush with the core's north edge at y = 95.04 um and keep 1.08 um of
keep-out. Each bank's two buffers are a mirror pair whose pins face a 13.824 um channel, where
they share the write data and the buffer select of the read data, and the two banks of a list
stand back to back. List 1 is the mirror image of list 0 about the core's centre line, true
to within the shift of under one M5 pitch (48 nm) that puts each RAM's pin column between two
M5 tracks, because the router cannot drop vias onto pins at their 144 nm pitch. The places are
those that the floorplan stage printed for run r05, with the patch RAMs numbered
2 x buffer + bank. The two template RAMs stand 7.776 um apart, their pins facing each other.
The patch RAMs leave a band of 8.88 um between their south edges and the core's.

=================  ============  ================  ==============  ================
Macros             West to east  x um              y um            Orientation
=================  ============  ================  ==============  ================
template RAMs      0, 1          2.20 to 26.72     61.44 to 95.04  0 mirrored, 1 R0
list 0 patch RAMs  0, 2, 1, 3    37.62 to 132.33   11.04 to 95.04  each pair faces
                                                                   its channel
list 1 patch RAMs  3, 1, 2, 0    207.87 to 302.58  11.04 to 95.04  each pair faces
                                                                   its channel
=================  ============  ================  ==============  ================

The pins and their edges are given in the integration notes, section Pins.

Power grid
~~~~~~~~~~

The grid ends on M7, where the block's supply pins are, and the top feeds it where its own M8
straps cross the block's M7 straps. The core grid has rails on M1 and M2 along every row and
straps on M5, M6 and M7. The macros' supply pins run east-west on M4, and each macro has a
grid of its own on M5 and M6 that ties those pins to the M7 straps above it. The template
macros draw 5.3 W/mm2 (1.5 mW on 280.9 um2) and the patch macros 2.1 W/mm2 (3 mW on
1,404.5 um2), so the straps over the template macros are denser. Every figure below is a
setting of the flow (``flow/settings.tcl``).

=============  =====  ===========  ========  ========  ===============================
Grid           Layer  Direction    Width um  Pitch um  Note
=============  =====  ===========  ========  ========  ===============================
core           M1     east-west    0.018     0.27      one rail on every row boundary,
                                                       VDD and VSS alternating
core           M2     east-west    0.018     0.27      over each M1 rail
core           M5     north-south  0.120     5.4       0.072 um between VDD and VSS
core           M6     east-west    0.288     5.4       0.096 um between VDD and VSS
core           M7     north-south  0.288     5.4       2.412 um between VDD and VSS,
                                                       the supply pins
patch RAMs     M5     north-south  0.120     4.0
patch RAMs     M6     east-west    0.288     4.0
template RAMs  M5     north-south  0.120     1.08
template RAMs  M6     east-west    0.288     2.16
=============  =====  ===========  ========  ========  ===============================

The V6 cuts between M6 and M7 are placed at 0.34 um by 0.08 um, because the kit's rule deck
wants 45 nm between V6 cuts where the via rule leaves 34 nm. The static IR drop is limited to
3% of the supply on each rail, and the drops of block and top add. The block's grid is
designed to 2% from the feed points to the cells, which leaves 1% for the top's own drop to
the feed points, and a check of the project fails when sign-off reports more than 2% on either
rail. The sign-off run r41 of release 3.0 measured 0.75% on VDD and 0.65% on VSS, fed at the
feed points (release 2.0, run r27: 1.07% and 1.04%), since the gated RAM clocks draw less. These are estimates, because the macros' views are typical only, and sign-off loads each
macro with the power that its Liberty view gives on the workload plus the figure above (the
integration notes, section Power, give the split).

Spare cells
~~~~~~~~~~~

Both grades carry spare cells, so that a fix after tape-out can be made in the metal and via
masks alone. The placement stage places them (``flow/spares.tcl``) from settings that both
grades share (``flow/settings.tcl``, placement).

A fix is most likely to touch the control logic: the sequencer, the sorter, the lane controls
and the ring registers. These registers are ``SDFHx1_ASAP7_75t_R``, synthesized as
``DFFHQNx1_ASAP7_75t_R`` and swapped for their scan twin after the floorplan. They have no
reset pin, because no ASAP7 scan flop has an asynchronous reset, so each synchronous reset and
hold enters the gate in front of D, which is an ``OAI22x1`` for 594 of the sequencer's 1,016
registers and mostly an ``AO32x1``, ``AO21x1`` or ``OAI21x1`` for the others (placed layout of
run r13). The reset term is a
buffered copy of ``core_reset_sync.reset`` in the core and of ``ring_reset_sync.reset`` in the
ring. The library has no 2:1 multiplexer, and synthesis builds selects from ``AO22x1`` and wider
AO cells, so the multiplexer spare is an ``AO22x1`` with a spare inverter on its select. Every
spare is RVT, the threshold of the flops and of 86% of the synthesized cells, and has the drive
that synthesis maps that function to. The flow bars the ``xp`` and ``x1p5`` sizes for synthesis,
as the platform does (``dont_use_cells``), so the netlist has none of them, and a spare keeps to
the sizes around it because it cannot be resized in metal. ``SDF*`` cells are barred only because
the scan swap inserts them, and the spare flop is the same ``SDFHx1_ASAP7_75t_R`` as the control
registers.

Each group holds the cells below. The groups at the ring's registers and at the snapshot
registers are larger, with a second flop, OAI22 and AO22. Metal revision 1 added a register on
each side of the status handshake, each with an OAI22 as its hold and reset gate, and an AO22 in
the read path. It used the flop and OAI22 of the group at the snapshot registers and the flop,
OAI22 and AO22 of the ring's group in both grades, which left the ring's farthest registers 49 to
74 um from the nearest unused flop, OAI22 or AO22 (the integration notes, section Metal revision
1). A group is two rows high and 6.0 um of cells long, about 3 um wide, and a larger group is
8.4 um long, about 4.2 um wide.

=============  =======================  =====  ======  ======  ==================================
Function       Cell                     Group  Larger  Block   Use in a fix
=============  =======================  =====  ======  ======  ==================================
inverter       ``INVx1_ASAP7_75t_R``    2      2       58      polarity, multiplexer select,
                                                               a constant 1
NAND2          ``NAND2x1_ASAP7_75t_R``  2      2       58      enables and decodes
NOR2           ``NOR2x1_ASAP7_75t_R``   2      2       58      a synchronous reset in front of D
AOI21          ``AOI21x1_ASAP7_75t_R``  1      1       29      and-or terms
OAI21          ``OAI21x1_ASAP7_75t_R``  1      1       29      or-and terms
OAI22          ``OAI22x1_ASAP7_75t_R``  1      2       31      the hold and reset gate of a
                                                               register
multiplexer    ``AO22x1_ASAP7_75t_R``   1      2       31      2:1 select, with an inverter
XOR2           ``XOR2x2_ASAP7_75t_R``   1      1       29      compares, counters
buffer         ``BUFx4_ASAP7_75t_R``    1      1       29      a long wire
flop           ``SDFHx1_ASAP7_75t_R``   1      2       31      a control register
tie            ``TIELOx1_ASAP7_75t_R``  1      1       29      holds the group's inputs low
all                                     14     17      412
=============  =======================  =====  ======  ======  ==================================

The block holds 29 groups, 27 of 14 cells and 2 of 17. The 412 cells are 1.11% of the 37,185
cells that the placement stage places without them in the 1.06 GHz grade and 1.10% of the
37,529 of the 1.20 GHz grade, macros and taps included (runs r27 and r28). The placement stage reports both counts, and the estimate of 50,000 placed cells is
compared without the spares.

Six groups stand beside the units named above, each at the centre of the registers that its
pattern matches:

=========  ============  ==================================================================
Group      Flop clock    Registers
=========  ============  ==================================================================
sequencer  ``clk``       the sequencer's
sorter     ``clk``       the sorter's
ring       ``ring_clk``  the ring side of the register ring: ``status_*``,
                         ``error_sticky``, ``control_hold``, ``acknowledge``,
                         ``ring_out_*``, the six ``ring_clk`` synchronizers and
                         ``ring_reset_sync``
snapshot   ``clk``       the core side of the status handshake: ``snapshot_*``,
                         ``toggle``, ``pending``, the report and reset lines,
                         ``report_parity``, ``reset_settle``, the
                         ``acknowledge`` and ``hold`` synchronizers and
                         ``handshake_reset_sync``
lanes0     ``clk``       the ``lane_phase`` registers of list 0's patch read
lanes1     ``clk``       the ``lane_phase`` registers of list 1's patch read
=========  ============  ==================================================================

The lane controls are the registers that every lane of a list reads. The ring and snapshot groups
stand 7 to 10 um apart at the east edge. The other 23 are placed one at a time where the
registers lie farthest from every group so far, each at the centre of the registers within 25 um
of the farthest one that no group reaches yet. A group takes the free sites nearest its aim.
Every register must lie within 25 um of a group, measured from the centre of the register to the
centre of the group, and the greatest distance is 22.6 um in the 1.06 GHz grade and 23.9 um in
the 1.20 GHz grade (runs r27 and r28). Release 1.2 placed 22 such groups; with the 2.0 RTL two
registers of the 1.20 GHz grade then lay 25.1 um from the nearest group, so one more was added. The floorplan check holds the
placed and the routed layout to that distance, to the counts of each kind of group above and to
the clocks of the ring and snapshot groups' flops (``make check-floorplan``). Registers fill the
13.8 um channels between the patch RAMs up to the north edge, so most of the further groups
stand in the channels and in the band south of the RAMs. runs/spares.txt and
runs/spares_1g20.txt list the places (``make spare-list``).

The groups are placed after the scan chains are stitched, because the stitcher takes every
``SDFH`` flop by location and must never take a spare. They are also placed after the first
detailed placement, which moved some registers by up to 20 um, so that the groups are aimed at
registers in their legal places. The standard cells are then legalized again around the fixed
groups, which moved them by at most 1.3 um (placement of release 2.0 at commit d291adf).

Every input of a spare is tied low through its own group's tie cell, so a fix rewires only
near the group and no tie net crosses the block. Outputs are left open. No group has a
``TIEHI``, because a fix that needs a constant 1 can take it from a spare inverter. The flop's
D, SE and SI are tied low like any other input, which also keeps it off the scan chains. Its
clock pin is on the clock tree, on the ungated clock of the nearest register: for a named group
the nearest register that its pattern matches, for any other the nearest register of all. The
ring and snapshot groups lie among registers of both clocks, and the pattern puts each on the
clock of its own registers. The tree builder balances the flops with the registers, so a fix
adds a register without touching the clock tree, and sign-off times it like every other
register. The cost is 30 more clock pins. A fix that needs a reset gates D with a NOR2 or an
OAI22 of the group and the reset term of the nearest registers.

The spares and their tie nets are set dont_touch and their placement is fixed, so that design
and timing repair, hold repair, the clock tree and the fill leave them as placed. Sign-off's
equivalence check proves the functional registers (7,227 in release 2.0's 1.06 GHz grade) and leaves out
the spares, whose outputs reach nothing. In metal revision 1 the spares that the revision uses
are proved as the new registers and gates against the revised synthesis. Its structure check reports no spare as a constant output or an unread
input, so sign-off needs no entry for them. LVS finds every spare in the GDS (runs r13 and
r14). How a metal-only change uses the spares is described in the integration notes, section
Spare cells.

Grades
~~~~~~

The block is built in two grades from the same RTL, with the same ports and port budgets in ps,
the same die, macro places, pins and layers, power grid and M8 feed points, so that a top can
take either grade in the slot:

========  =======  ==========================================================================
Grade     Period   How it is built
========  =======  ==========================================================================
1g06      943 ps   RVT and LVT; lane-group registers cloned where their slack at global
                   placement is under 50 ps and their loads spread over more than 10 um
                   (``make``, the default)
1g20      833 ps   synthesized at 833 ps in RVT and LVT; SLVT kept for timing repair after the
                   clock tree, at most 35% of the placed cells; lane-group registers cloned
                   where their slack at global placement is under 25 ps and their loads spread
                   over more than 10 um (``make GRADE=1g20``, settings in
                   ``flow/grade_1g20.tcl``)
========  =======  ==========================================================================

Both grades carry the same spare cells (section Spare cells). The clone limits are the most
that the tree, repair and routing take from such a register between global placement and
sign-off, in ps and not a share of the period: 46.1 ps at most in the 1.20 GHz grade (run r10),
so 50 ps for the 1.06 GHz grade, while the 1.20 GHz grade keeps the 25 ps with which it was
released and with which every register that it kept ended at +21.5 ps or more. Release 1.0
copied every register of two lane groups, 56 in all, whatever its slack (run r16 compares the
rules).

The SDC takes the grade from ``MARACAS_GRADE``, which the makefile sets from ``GRADE`` and each
grade's sign-off configuration sets for its modes (``signoff/maracas.toml`` and
``signoff/maracas-1g20.toml``). The 1.20 GHz grade's scan ports get half its period in
``func``, 416.5 ps, and its asynchronous bound is 833 ps. Run r09 (runs/r09_grade_probe.rst)
placed release 1.0's netlist at 833 ps and found every stage logic-bound, with wires a small
share, which set the plan above.

Metal revision 1
~~~~~~~~~~~~~~~~

Metal revision 1 changes both grades in the metal and via layers alone, with the spare cells
(section Spare cells), and keeps every layer below the change, every cell and its place, the
clock tree, the ports and the pins of release 1.2. It adds the drain flag HELD to ``STATUS``
(bit 3) and sets ``ID`` to ``32'h4D41_0101``, whose low byte counts metal revisions (the
interface, sections Ring registers and Drain flag). In the register ring:

- a core register ``snapshot_held``, in the core side of the status handshake: cleared by the
  handshake's reset (the synchronized ring reset), and loaded at each snapshot with
  ``hold && !busy && !reset``, where ``hold`` is the synchronized HOLD that the sequencer reads,
  ``busy`` the condition of ``STATUS`` bit 2 and ``reset`` the core's synchronized reset; it
  keeps its value between snapshots;
- a ring register ``status_held``: cleared by the ring reset and loaded from ``snapshot_held``
  whenever the ring loads a snapshot;
- ``STATUS`` bit 3 reads ``status_held && !core_reset_seen``, ``core_reset_seen`` being bit 0.

Because every snapshot taken in a core reset or after a handshake reset carries 0, and a ring
reset clears ``status_held`` while it sets the stale flag, bit 3 reads 0 whenever bit 1 reads 1.
The core issues no block while ``hold`` is 1, so a snapshot that shows HELD stays true until
HOLD is cleared; a snapshot is taken and loaded within eight ring cycles of any change, as for
``BLOCKS`` and ``ERROR``.

The new bit crosses from ``clk`` to ``ring_clk`` as the other snapshot fields do (section Clocks,
resets and modes): ``snapshot_held`` changes only at a capture, when the core's toggle and the
synchronized acknowledge agree, and ``status_held`` loads it only when the synchronized toggle
differs from the acknowledge, so the ring never loads it while it changes. The configurations of
the revised grades list it as a qualified crossing beside ``ring.snapshot_*``.

The change was made as patches to copies of the RTL and the bench, so that ``rtl/`` and the bench
kept building release 1.2; the patches and the spare mappings belong to release 1.3 (its commit
in the release list of the document Releases). How it was made in each grade, the spares used and the masks that
changed are in the integration notes, section Metal revision 1. Base-layer revision 2 has the
same logic in ``rtl/`` (next section).

Base-layer revision 2
~~~~~~~~~~~~~~~~~~~~~

Base-layer revision 2 is release 2.0 of both grades, laid out anew from the revised RTL on release
1.2's die, macro places, pins, pin order, power grid and M8 feed points, so that a top can take
either grade of either release in the slot. Its RTL changes are all in the register ring
(``rtl/maracas_ring.sv``):

- ``ID`` reads ``32'h4D41_0200``: the second byte counts base-layer revisions and the low byte
  metal revisions of that base (the interface, section Revision in ID).
- HELD as metal revision 1 defines it: ``snapshot_held`` (core) loaded at each snapshot with
  ``hold && !busy && !reset``, and ``status_held`` (ring) loaded from it with the snapshot.
- The reset report (section Clocks, resets and modes): ``reset_report``, ``reset_settle`` and
  ``snapshot_renewed`` in the core, ``reset_report_sync`` and ``status_renewing`` in the ring.
  ``STATUS`` bit 1 reads ``core_reset_seen || status_reset || status_renewing``, and bit 3
  ``status_held`` only while bit 1 reads 0 and ``CONTROL.HOLD`` is set. This replaces the 40 ns condition of releases up to
  1.3 (design review MR-01).

New registers, their domains and crossings:

=============================  ============  ====  ================================================
Register                       Clock         Bits  Crossing
=============================  ============  ====  ================================================
``ring.reset_report``          ``clk``       1     to the ring through ``reset_report_sync``: a
                                                   synchronizer, since it is a single level
``ring.reset_settle``          ``clk``       5     none; read only by the core side
``ring.snapshot_renewed``      ``clk``       1     qualified, a snapshot field loaded on the toggle
``ring.snapshot_held``         ``clk``       1     qualified, a snapshot field loaded on the toggle
``ring.reset_report_sync``     ``ring_clk``  2     the synchronizer's two stages
``ring.status_renewing``       ``ring_clk``  1     none; ring side
``ring.status_held``           ``ring_clk``  1     none; ring side
=============================  ============  ====  ================================================

Each grade's sign-off configuration lists the synchronizer and the two qualified fields as
crossings of their own, ahead of the entry for the other snapshot fields. All 12 bits are scan
flops on the chains (section Scan chains), and the spare plan gives the groups at the ring and at
the snapshot registers more flops, OAI22 and AO22 cells (section Spare cells).

Metal revision 1 of base-layer revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is metal revision 1 of base-layer revision 2 in both grades: release 2.0's routed
layouts changed in metal and via layers alone, with 12 of the 17 spare cells of the ring's group,
so that every cell, its place, the clock tree, the ports, the pins and
the layers below the change stay as released. Its reason is the open item of release 2.0 that
``STATUS`` bit 1 can report a core reset for a single ring cycle, so that software polling at an
ordinary interval could miss it. It adds ``ERROR`` bit 7, a sticky core-reset flag, and sets
``ID`` to ``32'h4D41_0201`` (the interface, sections Revision in ID and Core reset flag in
ERROR). Bits 6:0 of ``ERROR`` and every other register keep release 2.0's behaviour. In the
register ring:

- a ring register ``reset_flag``, cleared by the ring reset, and otherwise loaded in every ring
  cycle with
  ``core_reset_seen || reset_report_seen || status_renewing || (load && snapshot_reset)
  || (reset_flag && !(clear_error && ring_in_data[7]))``, where ``clear_error`` is the write to
  ``ERROR`` served at this node;
- ``ERROR`` reads ``reset_flag || core_reset_seen`` in bit 7.

The four set terms are the report of a core reset that ``STATUS`` bit 1 reads: bit 0's
synchronizer, the reset report's synchronizer (which sets ``status_renewing`` a cycle later),
``status_renewing`` itself (which holds until the renewed snapshot is loaded), and the load of a
snapshot taken in the reset (which sets ``status_reset`` in the same cycle). Bit 1's third term,
``status_reset``, is not taken as it stands, because the ring reset also sets it. Each term sets
``reset_flag`` in the cycle in which its own part of bit 1 first reads 1, and bit 0 reads in bit 7
directly, so bit 7 reads 1 no later than bit 1 for any core reset, whichever synchronizer resolves
first. Every term stays 1 while bit 1 reports the reset, so a clearing write served then leaves
the flag set. The report level falls at the core clock edge that sends the renewed snapshot's
toggle, so with synchronizers of two or three cycles ``reset_report_seen`` is low by the ring
cycle after the load, the first in which bit 1 reads 0, and a clear served from then on takes
effect. A load that is under way when a ring reset starts can take the ``snapshot_reset`` that the
handshake's reset has just written, as it can for ``status_reset``, and set the flag for the one
to three ring cycles before the ring reset clears it (the interface, section Core reset flag in
ERROR).

Signals that the flag takes and their crossings:

=============================  ============  ================================================
Signal                         Clock         Crossing
=============================  ============  ================================================
``core_reset_seen``            ``ring_clk``  ``core_reset_sync`` in the ring: a two-flop
                                             synchronizer of the core's reset, ``STATUS``
                                             bit 0, a single level
``reset_report_seen``          ``ring_clk``  ``reset_report_sync``: a two-flop synchronizer
                                             of the core's report level, a single level
``status_renewing``            ``ring_clk``  none; ring side
``snapshot_reset``             ``clk``       qualified: a snapshot field that changes only at
                                             a capture or a handshake reset and is read only
                                             in a load, on the synchronized toggle, as for
                                             ``status_reset``
``load``, ``clear_error``,     ``ring_clk``  none; ring side and ring inputs
``ring_in_data[7]``
``reset_flag``                 ``ring_clk``  none; the new register
=============================  ============  ================================================

No new crossing arises: each synchronizer already feeds ``STATUS``, and ``snapshot_reset`` is
covered by the configurations' entry for the snapshot fields. The flag's flop is a spare
``SDFHx1_ASAP7_75t_R`` of the ring's group, on the ring clock tree; its SE pin takes the scan
enable and its SI pin the chain, so that it is a scan flop on chain 0 (section Scan chains), and
its reset is in front of D like every other ring register's.

In release 2.1 the change was a patch against release 2.0's RTL and bench (``eco/rtl.patch``,
``eco/tb.patch``), applied to copies in the build folder, so that ``rtl/`` and the bench kept
building release 2.0 with its released digests; both releases rebuild from their commits. How it
was made in each grade, the spares used and the masks that changed are in the integration notes,
section Metal revision 1 of base 2. From release 3.0 the flag is in ``rtl/``. The head's RTL
carries the report on two lines by parity and holds a clearing write off after a report that
software has not read (section Clocks, resets and modes).

Base-layer revision 3
~~~~~~~~~~~~~~~~~~~~~

Base-layer revision 3 is release 3.0 of both grades, laid out anew from the revised RTL on
release 2.0's die, macro places, pins, pin order, power grid and M8 feed points. Its aim is the
block's power, which must be at most 85% of release 2.1's on the bench's workload: 66.4 mW at
943 ps and 73.0 mW at 833 ps at TT, with the macros' fixed figures unchanged. Release 2.1 spent
34.2 of its 78.1 mW (38.8 of 86.0 mW at 833 ps) on the macros' clock pins, which the Liberty
views charge on every edge, while the patch RAMs are accessed in 74% of the workload's cycles and
the template files in 1.8% (the power analysis in doc/power.rst). The function is release 2.1's,
``ERROR`` bit 7 included, and ``ID`` reads ``32'h4D41_0300``; no port or other register changes.
The RTL changes are:

- a clock gate in each patch RAM's wrapper, enabled by the RAM's read or write enable, which is
  also its ``ce_in``;
- two gates in each template file's wrapper, one on ``wclk`` enabled by the write enable and one
  on ``rclk`` enabled by the read enable;
- two stage gates in each list's patch read, on ``aligned_valid`` and ``group_valid``, which clock
  the interpolators' first and second filters in place of the lane clock;
- release 2.1's ``reset_flag`` in ``rtl/maracas_ring.sv`` (section Metal revision 1 of
  base-layer revision 2), now a scan flop on chain 0 like every ring register.

The layout's clock-tree stage takes each RAM gate off the tree before it is built, hangs it on a
net of the register tree near its RAM, and drives the RAM pin through a clock buffer at the pin,
since the gate alone put the pins 110 to 150 ps late. The gate and buffer take about 85 ps at SS,
and the pins are aimed 80 ps (1.06 GHz) or 50 ps (1.20 GHz) ahead of the registers' mean latency;
in the 1.20 GHz grade the tree's root arrives too late for the longer lead. ``make gate-timing``
reports each gate's insertion delay, enable slack and RAM input slack at SS and FF.

Sign-off's power on the workload is 61.1 mW at 943 ps and 66.0 mW at 833 ps (runs r41 and r42),
78% and 77% of release 2.1's. The patch RAM gates save 5.9 and 6.9 mW, the template file gates
11.2 and 12.7 mW, and the stage gates under 0.1 mW; the integration notes, section Base-layer
revision 3, give the split by part. Sign-off's ``rtl`` item passes in both grades (runs r41 to
r44), where releases 1.2 to 2.1 had differences at the first filters' registers behind cloned
``lane_phase`` registers in one grade or the other. With the stage gates those registers load
only on a valid group, after the ``lane_phase`` registers and their copies have loaded, which fits
the change; the check's random runs cannot be repeated to show it.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is release 4.0: release 3.0's RTL and function, unchanged, laid out in
both grades on a smaller outline of the same 3.5:1 shape, so that a top can take it in a slot of
at most 90% of release 3.0's die (29,760 um2). The pins keep their names, edges and order. Their
places, the macros' places, the power grid and the M8 feed points are new, and the integration
notes give them for the top. ``make OUTLINE=compact`` builds it, in either grade, into
``build/compact`` and ``build/1g20/compact``, from the same scripts as release 3.0, whose
layouts ``make`` still builds; the outline's settings are in ``flow/outline_compact.tcl``.

Outline of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^

The die keeps the step of 2.16 um, eight rows, in its height and one step of core margin, so
rows, the macros' M4 pins and the core's top edge stay on one grid. The tallest die of whole
steps at 3.5:1 within 29,760 um2 has 42 steps, since 42.69 steps fill the slot exactly.

=====================  ===============  ===================================================
Quantity               Value            Derivation
=====================  ===============  ===================================================
largest die height     92.21 um         (29,760 um2 / 3.5) ^ 0.5
die height             90.72 um         42 steps, the most within 92.21 um
die width              317.52 um        3.5 x 90.72 um, 5,880 sites
die area               28,805.4 um2     87.1% of release 3.0's 33,067.4 um2
core                   313.20 x 86.40   die less 2 x 2.16 um
core area              27,060.5 um2     86.7% of release 3.0's 31,196.5 um2
macros                 11,797.6 um2     eight of 16.72 x 84.0 um, two of 8.36 x 33.6 um
cells at the start     4,477.0 um2      synthesized netlist of the 1.06 GHz grade (4,527.6
                                        in the 1.20 GHz grade), before scan
starting utilization   60.1%            (4,477.0 + 11,797.6) / 27,060.5 (60.3% at 1.20 GHz)
cells when routed      5,943 um2        release 3.0's routed cells with scan, taps, clones,
                                        spares, repair and hold buffers (6,142 at 1.20 GHz)
routed utilization     about 66%        (5,943 + 11,797.6) / 27,060.5, 66.3% at 1.20 GHz
=====================  ===============  ===================================================

The specification's starting utilization of 52% cannot be met in this slot: 52% would need
31,284.9 um2 of core, and the largest core within 29,760 um2 at 3.5:1 is 27,060.5 um2. The
derivative starts at 60.1%, and the floorplan check holds its placed and routed layouts to 58% to
68% in place of release 3.0's 50% to 60%.

The next smaller die, 41 steps (309.96 x 88.56 um), leaves 0.24 um below the patch RAMs and
holds no row there, so it was not taken. The patch RAMs are 84.0 um tall and block M1 to M4,
and the core is 86.4 um tall, so they leave 2.40 um of core below them, of which their 1.08 um
keep-out leaves 1.32 um, four rows. The band of 8.88 um that release 3.0 had below them is gone.

Floorplan of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.0's layout (run r41) placed its standard cells as follows, in um2 of cell area, taps
and fill left out. The strip east of list 1, 35.46 um wide, held only the ring, its two spare
groups and the scan and ring pins, 190 um2 on 3,280 um2 of core.

=================================  ========  ==========  ===========  =====
Region (release 3.0, x in um)      Width um  Above band  In the band  Share
=================================  ========  ==========  ===========  =====
template RAMs and west, 2 to 38    35.5      346         0            6%
list 0, 38 to 132                  94.7      997         299          22%
centre, 132 to 208                 75.5      2,440       388          49%
list 1, 208 to 303                 94.7      797         324          19%
east strip, 303 to 338             35.5      189         3            3%
=================================  ========  ==========  ===========  =====

The derivative therefore keeps every macro's x place and the centre's width of 75.5 um, and
takes the 22.68 um of width out of the east strip, which keeps 12.78 um. List 1 remains list 0's
mirror image, about release 3.0's centre line at x = 170.10 um rather than the new core's. The
macros stay flush with the core's north edge at y = 88.56 um, so they move 6.48 um south with it.
The arrangement of release 3.0 is kept for the same reasons as there: each list's four RAMs
face its two channels, the patch pins on the north edge drop straight into the channels, the
templates and their pins are at the west edge next to the template RAMs, and the centre lies
between the lists' interpolators and next to the candidate and result pins.

=================  ============  ================  ==============  ================
Macros             West to east  x um              y um            Orientation
=================  ============  ================  ==============  ================
template RAMs      0, 1          2.20 to 26.72     54.96 to 88.56  as release 3.0
list 0 patch RAMs  0, 2, 1, 3    37.62 to 132.33   4.56 to 88.56   as release 3.0
list 1 patch RAMs  3, 1, 2, 0    207.87 to 302.58  4.56 to 88.56   as release 3.0
=================  ============  ================  ==============  ================

The 623 um2 of cells that sat in the band under the patch RAMs, nearly all of them the patch
reads' window-row registers (the oldest, middle, newest and lane rows that take the RAM read
data), must find room in the channels and at the lists' inner edges. Each list keeps about
2,000 um2 of free area, in its two channels of 11.7 um between keep-outs and its four-row band,
for the 1,100 to 1,300 um2 of cells that release 3.0 placed in the list, so the placer is
expected to move a share of them to the centre's edges, next to the interpolators that they
feed. Those edges hold the interpolator lanes, where the 1.20 GHz grade's least stage (S4, from
the ``lane_phase`` registers to the predictions) lies, so that grade's placed slack there is
compared with release 3.0's at each placement. The centre keeps 6,527 um2 for its 2,828 um2,
mostly the interpolators (1,061 um2), the sequencer (568 um2) and the result unit (249 um2),
and for what the lists shed, about 50% to 60% of its area. The compare-and-select of the
search, in the sequencer, had +177.8 ps (1.06 GHz) and +141.7 ps (1.20 GHz) in release 3.0 and
is not expected to bind.

Without the band, every east-west wire between a list's channels and the centre crosses the
RAMs above M4: on M6, with M5 and M7 for the drops into the channels. A patch RAM column is
84 um tall, which holds 1,312 M6 tracks at the 64 nm pitch; its own M6 straps (0.288 um at
4.0 um, a pair each) take about a fifth and the global router's adjustment of 0.2 a fifth of
the rest, which leaves about 840 tracks for signals over each column. The widest crossings are
the read data of each bank, 128 bits after the buffer select in its channel, on the way to the
window-row registers, which release 3.0 placed in good part in the band and reached through the
band's M2 to M4. Counted at each RAM column's midline on release 3.0's routed layout, 327 to 415
nets crossed over the RAM on M6 and 138 to 159 more in the band, so a column needs about 570 of
its 840 tracks. The RAMs' read-data pins cover the south 36.6 um of each RAM, and about three
quarters of the crossings lie in that south part, which would then be filled beyond its
capacity; release 3.0 already overflowed there at global route by 7 to 14 tracks (over list 1's
RAM 1 at y = 16 to 22 um). The 2.40 um band and the 2.16 um margin below it still give about
190 tracks after adjustment. The first placement's trial global route judges this. The lane
groups and the cloning rule stay as in release 3.0, with copies taken from this layout's own
placed timing.

Pins keep their edges and order. On the north edge they keep their x places, since the channels
keep theirs, and on the south edge too, since the centre does. The template pins on the west
edge move 6.48 um south (135 M4 tracks) with the template RAMs, which keeps them below the
RAMs' keep-out (the highest at 53.82 um, the keep-out at 53.88 um). The scan pins are placed by
the floorplan stage at the heights of their chains' bands of the shorter core, as in release 3.0.
At the ring pins' old heights (32.8 to 54.8 um) ``scan_in[12]`` would land on the M4 track of
``ring_in_data[6]``, so the ring pins move 18 tracks (0.864 um) south, the nearest shift that
leaves every scan pin a track of its own; three scan pins are then one track from a ring pin,
as two were in release 3.0. The floorplan stage stops when two pins share a track.

The power grid keeps release 3.0's layers, widths, pitches and offsets from the core's
south-west corner, so the straps and the macro grids lie where they lay, less those that fell
east of the new core or above its top. The top's M8 straps keep their 10 um pitch and offsets,
so the feed points are the crossings of those straps with the block's M7 straps within the new
core. The floorplan stage writes them, and ``signoff/feed_points_compact.toml`` is the committed
copy that sign-off reads and compares with the stage's. The feed points per area are those of
release 3.0, so the drop follows the local current density. Release 3.0's worst drop lay in list
0's bank 0 channel, on clock leaf buffers, where the derivative puts more cells, so the drop is
expected to rise from release 3.0's 0.75% and 0.65% (1.06 GHz) and 0.87% and 0.86% (1.20 GHz)
on VDD and VSS, to about 1%, within the block's 2% share.

The scan chains and the clock tree are those of release 3.0, run on the new placement: 24
chains, and the RAM clock gates hung on the register tree near their RAMs. The spare plan keeps
release 3.0's cells and its six named groups with the ring group whole, and places 31 further
groups, not 23, with every register within 22.5 um of a group, not 25 um (37 groups, 524 cells).
With release 3.0's 23 groups and 25 um the farthest register lay 24.1 um (1.06 GHz) and 24.9 um
(1.20 GHz) from its nearest group on the shorter die (runs r46 and r49), farther than release
3.0's 22.8 and 23.5 um, because each further group goes to the centre of the registers within
the distance of the farthest one, and a row of 317 um by 86 um takes more such circles at its
edges. One or two groups more left it at 23.2 to 24.6 um; the limit of 22.5 um with 31 further
groups gives 19.4 and 20.6 um (runs r50 and r51), for 112 cells more than release 3.0.

The first layouts (runs r46 and r47) kept to the plan. The trial global route at placement left 8
and 1 tracks of overflow, its tightest spot over list 1's RAM 1 by the read-data pins, and
detailed routing ended with no violation in both grades. The placer filled the lists' channels
and moved the SAD tree west toward the template RAMs; the region under the template RAMs stayed
almost empty. The 1.06 GHz grade met every target at its first sign-off, with +24.1 ps of setup
slack against release 3.0's +40.7 ps. The 1.20 GHz grade missed setup at SS by 6.7 ps on the
template inputs into the template skid, each of which runs through five hold buffers, while the
router's own extracted timing read +0.5 ps on the same paths.

That grade's routed layout therefore ends with a scripted change (``flow/eco_list.tcl`` and
``flow/eco.tcl``, settings in ``flow/outline_compact.tcl``). On the extracted routed layout, each
path with less than 15 ps of setup slack has its RVT hold buffers changed, one a round, to the
LVT cell of the same size, which keeps the footprint, the pins and every wire, as long as the
path keeps the 12 ps hold margin at the fast corner. The list is found in one session and applied
to the routed database in the next, since extraction drops the router's patches. It changed 228
buffers and took the router's worst setup slack from +0.5 to +6.7 ps with hold at +12.3 ps.

On the layouts with the new spare plan (runs r50 and r51) the trial global route at placement
left 1 and 2 tracks of overflow, its tightest spot over list 0's second RAM (1.06 GHz) and list
1's RAM 1 (1.20 GHz); the routing stage's global route left 16 and 1 tracks above the adjusted
capacity, all within the free tracks, and detailed routing ended with no violation. The 1.20 GHz grade's router read +6.6 ps before the threshold change, which then
changed 130 buffers and took it to +15.0 ps; sign-off read +16.7 ps (1.06 GHz) and +14.5 ps (1.20 GHz), the template
inputs into the skid the worst paths in both grades.

Low-profile derivative
~~~~~~~~~~~~~~~~~~~~~~

The low-profile derivative is release 5.0: release 3.0's function, ports, registers and ``ID``
(32'h4D41_0300), with each patch bank held in two ``fakeram_256x64`` macros in place of one
``fakeram_256x128``, in both grades, on a 5:1 die of at most the block's outline goal of
33,160 um2. A top with such a slot offers at most 81.4 um of height, less than the 84.0 um of a
256x128 macro, so release 3.0's memories cannot go there. The 256x64 macro is 16.72 x 42.0 um,
with the same kind of pins at half the width and the same timing. The eight banks become 16
macros and the block has 18, with the same 11,797.6 um2 of macro area. ``make OUTLINE=low``
builds the derivative in either grade into ``build/low`` and ``build/1g20/low``, with its own
synthesis. The settings are in ``flow/outline_low.tcl``.

Patch RAM wrapper of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The only RTL change is the patch RAM wrapper. The build takes ``rtl/maracas_patch_ram_low.sv``
in place of ``rtl/maracas_patch_ram.sv`` (``design_low.json`` names it), so releases 3.0 and
4.0 still synthesize and lay out as released. The wrapper keeps the module's name and ports. The
bank's word is split in halves: ``ram_low`` holds bits 63 to 0 and ``ram_high`` bits 127 to 64,
both at the same address, chip enable and write enable. A read returns both halves in the same
cycle, so the read latency and the hold of read data between accesses are those of release 3.0.

Each macro has a clock gate of its own (``ram_gate_low`` and ``ram_gate_high``), both enabled by
the bank's accesses, so the block has 16 patch RAM gates in place of eight. The floorplan puts a
bank's two halves in different channels, about 40 um apart (below). One shared gate would drive
two macro clock pins that far apart through a branch of its own, with a buffer and about 40 um of
gated clock wire that toggles on every access, and the tree could not place the gate near both
pins. A gate beside each macro costs one ICGx1 more per bank, whose clock pin toggles in every
cycle, and keeps each gate next to the one clock pin it drives, as in release 3.0. The power
report gives the gates' share. The two gates of a bank have the same enable, so they open in the
same cycles. Like release 3.0's gates they take ``scan_en`` on their test input, so every macro
clock runs in shift mode, and the gate check and the RAM gate timing cover all 16.

Outline of the low-profile derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The die keeps the step of 2.16 um (eight rows) in its height and one step of core margin. The
specification's starting utilization of 52% would need 31,295.5 um2 of core, and at 5:1 with the
margin that is a die of 408.6 x 81.73 um, 33,395 um2, over the slot. The die is therefore the
tallest of whole steps at 5:1 within 33,160 um2.

=====================  ===============  ===================================================
Quantity               Value            Derivation
=====================  ===============  ===================================================
largest die height     81.44 um         (33,160 um2 / 5) ^ 0.5
die height             79.92 um         37 steps, the most within 81.44 um
die width              399.60 um        5 x 79.92 um, 7,400 sites
die area               31,936.0 um2     96.3% of the slot, 96.6% of release 3.0's
                                        33,067.4 um2
core                   395.28 x 75.60   die less 2 x 2.16 um
core area              29,883.2 um2
macros                 11,797.6 um2     16 of 16.72 x 42.0 um, two of 8.36 x 33.6 um
cells at the start     4,476.0 um2      synthesized netlist of the 1.06 GHz grade, before
                                        scan
starting utilization   54.5%            (4,476.0 + 11,797.6) / 29,883.2, against the
                                        specification's 52%
cells when routed      about 6,000 um2  release 3.0's routed cells (5,943 and 6,142 um2)
routed utilization     about 60%        (6,000 + 11,797.6) / 29,883.2
=====================  ===============  ===================================================

The 38-step die (410.40 x 82.08 um, 33,685.6 um2) is over the slot. The 1.20 GHz grade's
synthesized cells are measured by its floorplan stage and start within a few tenths of a point
of the 1.06 GHz grade's.

Floorplan of the low-profile derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The floorplan follows the data flow. The patch streams arrive on the north edge, so the 16 patch
macros stand in one row flush with the core's north edge (y = 35.76 to 77.76 um), and every
other cell lies in the band of 33.6 um below them. The template RAMs stay at the west edge by the
template pins, flush north as in release 3.0 (y = 44.16 to 77.76 um). The ring and the scan pins
are on the east edge and the candidate and result pins on the south edge, both next to the band.

Release 3.0 put each bank's two buffers (RAMs ``2 * buffer + bank``) as a mirror pair around one
channel of 13.824 um, where they share the write data and the buffer select of the read data.
The derivative keeps that rule for each half: a bank gives two mirror pairs, the low halves of
both buffers around one channel and the high halves around the next, with 0.096 um between the
backs of neighbouring pairs. A channel now serves 64 bits of write data and twice 64 bits of read
data, half of release 3.0's, so it is set to half the width, 6.912 um. Each macro then moves east
by less than one M5 pitch to put its pin column between two tracks, as in release 3.0, so the
channels are 6.936 um as placed and leave 4.776 um between the keep-outs for the buffer select and
the write-data drivers, and the backs of neighbouring pairs are 0.136 um apart. List 1 is list 0's
mirror image.

=================  ==========================  =================  ===============  ===========
Macros             West to east                x um               y um             Orientation
=================  ==========================  =================  ===============  ===========
template RAMs      0, 1                        2.20 to 26.72      44.16 to 77.76   as 3.0
list 0 patch RAMs  bank 0 low: 0, 2            37.62 to 78.01     35.76 to 77.76   MY, R0
                   bank 0 high: 0, 2           78.13 to 118.52
                   bank 1 low: 1, 3            118.64 to 159.03
                   bank 1 high: 1, 3           159.15 to 199.53
list 1 patch RAMs  mirror of list 0            218.24 to 380.15   35.76 to 77.76   R0, MY
=================  ==========================  =================  ===============  ===========

The patch macros and their channels span 342.5 um of the core's 395.28 um. What is left is the template
region (the two template RAMs and their 7.78 um channel), 10.9 um between it and list 0 as in
release 3.0, a gap of 18.71 um between the lists and a strip of 17.28 um east of list 1. List 1
mirrors list 0 about x = 208.87 um, the centre of the span from list 0's first macro to that
strip, not about the core's centre line, so the east strip is no wider than the ring and scan
pins need to turn down into the band. The template RAMs' own area and the macros' keep-outs of
1.08 um leave 12,855 um2 in the band (32.52 um of it clear of the keep-out) and about 3,000 um2
in the channels, the gap, the east strip and beside the template RAMs, for about 6,000 um2 of
cells, 40% of the placeable area, against 50% to 60% in release 3.0's centre.

Each channel's drops reach the band directly, so the read data's path (macro, buffer select,
window-row registers) runs down rather than across the RAMs, which in release 4.0 made 327 to
415 nets cross each RAM column on M6. The east-west flows now run through the band or over the
macro row on M6, the only east-west layer there (M7 runs north-south). The band holds 32.5 um of
M4 and M6 tracks at 48 and 64 nm pitch, about 680 and 450 clear of the M6 straps; over the macro
row M6 gives 656 tracks, about 524 clear of the macros' own straps and about 420 after the
router's adjustment. The widest east-west flows are these:

- the predictions of both lists (eight lanes of two 10-bit samples a list, about 320 bits) into
  the SAD tree;
- the window rows of each list: every row register takes data from both banks, whose halves now
  lie in channels 81.0 um apart (47.4 um in release 3.0), so at least 120 nets a list cross the
  band for the bank select;
- the template word (128 bits) from the template RAMs at the west edge across list 0's band to the
  template register beside the SAD tree, about 180 um;
- the patch write data: the pins keep release 3.0's order, in which the bits of a bank's two
  halves alternate, so about half of each bank's 128 pins lie nearer the other half's channel, and
  those bits run about 40 um east-west over the macro row before they drop (about 11,000 um of
  wire in all, 4% of release 3.0's routed length).

The first placement's trial global route judges the band under list 0 (x = 120 to 200 um), the
bank-select crossings at x = 98 and 118.6 um and the row over the macros.

The lane-wide controls of each list (the eight ``lane_phase`` registers with 216 to 325 loads
each in release 3.0) drive all eight interpolator lanes of their list. If the placer lays a list's
lanes under its own macros, they span up to 160 um, against about 40 um in release 3.0's centre.
The wire alone then costs about 18 ps at 80 um, 72 ps at 160 um and 101 ps at 190 um (0.5 r c L^2
with the kit's 32.3 ohm/um and 0.173 fF/um), against 4.5 ps at 40 um, and release 3.0's least
stage at 1.20 GHz was S4, from ``lane_phase`` to the predictions. The distribution is therefore
planned before the first placement:

- Lane groups of two lanes (eight groups, four a list) in place of release 3.0's four groups of
  four, since a group of four lanes under half a list spreads over about 80 um.
- Release 3.0's rule still clones a register whose output slack at global placement is under the
  grade's limit (50 ps, 25 ps at 1.20 GHz) with loads spread over more than 10 um. In addition,
  a register whose loads lie in several groups and spread over more than 40 um gets copies
  whatever its slack.
- Each copy is placed at the centroid of its group's loads, so it drives about 20 to 40 um.
- The 16 ``lane_phase`` registers are then expected to get up to three copies each, about 48 in
  each grade against release 3.0's 10. Every placement's clone report gives each copy's group,
  loads, load box and placed slack.
- The least stages of release 3.0 (S6 at 1.06 GHz, S4 at 1.20 GHz) are compared with release
  3.0's at each placement.

Pins keep their names, edges and order at new places. Each edge's places are moved by straight
lines between anchors, so the order holds, and put on the nearest pin track; the floorplan stage
stops when two pins share a track. On the north edge, the span of each bank's 128 data pins in
release 3.0 goes to the span from its low channel to its high channel, 4 um beyond each, so a
pin lies over one of its bank's channels or the macros between them, and each list's valid,
ready, last and tag pins keep release 3.0's spacing in the gap between the lists. On the west
edge the template pins go from release 3.0's span below its template RAMs' keep-out (2.16 to
60.36 um) to the span below the new keep-out (2.16 to 43.08 um), so they lie at 33.71 to 43.02
um. That span is 0.703 of release 3.0's, so 82 of the 138 gaps between neighbouring template pins
are a single M4 track (48 nm), where release 3.0 had two or more. The first map took the RAMs'
edges (61.44 to 44.16 um) in place of their keep-outs and put four pins inside the new keep-out,
which ``make check-lef`` found on run r56's abstract. The east pins move south as one block by 21.84 um (455 tracks), to
11.0 to 33.0 um beside the band, the nearest such shift that leaves every scan pin a track of its
own. The south pins keep their order about the new centre line at 208.87 um. The stage writes
the moved pin file, and the integration notes list the places.

The power grid keeps release 3.0's layers, widths, pitches and offsets, with the patch macros'
grid of M5 and M6 straps at 4.0 um over each 256x64 macro. The top's M8 straps keep their 10 um
pitch, so the feed points are the crossings with the block's M7 straps: 584 of VDD (73 columns
by 8 rows) and 592 of VSS (74 by 8). ``signoff/feed_points_low.toml`` is the committed copy of the floorplan stage's.
The feed points per area are those of release 3.0, and four of the eight rows of each supply lie
over the band (VDD at y = 2.5 to 32.5 um, VSS at 7.5 to 37.5 um). The band holds about 6,000 um2
of cells on about 15,900 um2 of placeable area, a density of 0.38 against 0.31 for release 3.0's
cells on its placeable area, so the drop is expected near 1% on each rail, within the block's 2%.
The drop map shows where it lies.

The scan chains are release 3.0's: 24 chains, chain 0 the ring's, the core's flops cut into 23
east-west bands of equal count, each running west and back east. Most flops lie in the band, but
the channels hold the patch skids' 1,024 flops and the template skid, so some chains run through
the channels of the macro row. The scan pins keep their heights on the east edge, from 3.2 to
76.7 um; 26 of the 48 lie beside list 1's macros, where their wires run down the east strip, and
three (``scan_out[4]``, ``scan_out[5]`` and ``scan_in[8]``) lie one track from a ring pin. Shift
mode runs at 10 ns, so the length costs no timing, and the hold repair covers the shift paths as
in release 3.0; the scan check reports the chains.

The spare plan keeps release 3.0's cells and its six named groups with the ring group whole, and
places 31 further groups (37 in all) with every register within 22.5 um of a group, nearer than
release 3.0's farthest register (22.8 and 23.5 um), as in release 4.0.

The first layouts (runs r54 and r55) kept to the plan. The placer kept each list's interpolator
lanes together, so the ``lane_phase`` registers' loads spread over 16 to 27 um and the 40 um
rule cloned none; the slack rules gave 0 and 15 copies in the first layouts and 18 and 12 in
the recorded ones. The trial
global route left 1 and 2 tracks of overflow, its tightest spot by list 0's bank 0 channels, and
detailed routing ended with no violation. Sign-off then failed the 1.06 GHz grade on hold at the
fast corner (-14.1 ps on the template inputs into the skid) and on the port registers' clock
skew (53 ps at the slow corner, over 5% of the period), where the flow had read +14.4 ps of hold.

Both came from the clock tree on the 400 um row. The tree builder left the registers' arrivals
126 ps apart at the slow corner, against 59 ps in release 3.0, and the port budgets count from
the register nearest the tree's mean arrival at every corner loaded, which the SDC picks when it
is read. The flow reads it before any parasitics with three corners loaded, and that register
lay 35 and 39 ps after the fast and slow corners' means on the extracted layout, where sign-off
takes a register at each corner's mean. The layout of this outline therefore clusters the
tree's sinks, and the flow's timing stages add to each port budget of the core clock a second constraint shifted by the
reference register's distance from the fast corner's mean (hold) and the slow corner's (setup),
on the side where the flow's view was the lighter one (``flow/open.tcl``). The layout so built
passed sign-off (run r56), and after the west pins' second map (above) both grades pass (runs r57
and r58); their figures are in the README, the document Releases and the integration notes.
How far clustering narrows the spread follows the placement. Groups of up to 20 within 50 um
gave 31 ps on release 5.0's placement but 141 ps on the 1.06 GHz placement of release 5.1, so
release 5.1 clusters up to 24 sinks within 60 um, which gave 31 and 34 ps on its two grades'
placements (``flow/outline_low.tcl``).

The macro clock pins of the 256x64 macros lie at the north end of their pin edges, 40 um above
the band, so the gate and buffer that stand at each pin reach their aim 29 to 166 ps late in the
tree stage's report, against up to 32 ps in release 3.0. Sign-off's slack and the RAM gate
timing judge the result.

Core reset report repair
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 3.1, 4.1 and 5.1 lay out the RTL with the repaired core reset report (section Clocks,
resets and modes) on the floorplans, pins, power grids and feed points of releases 3.0, 4.0 and
5.0, in both grades. Three steps of the flow now apply to every grade and outline:

- The port budgets are corrected once wires are estimated by the distance of their reference
  register from each corner's mean arrival, as the low-profile outline first needed. On the
  compact outline at 1.20 GHz the flow had read the template inputs' hold 7 ps better than
  sign-off did.
- A port whose buffer a timing repair takes out gets a new one after the repairs of the tree and
  global-route stages, and the routing stage stops if its routed repair leaves such a port.
- The routed database gets the scripted threshold change of hold buffers on template input paths
  short of setup, and a hold buffer of a faster threshold on a path short of hold takes the next
  slower one where setup allows. It changes no cell where no path is short.

The records of runs r61 to r66 give the first layouts' misses that led to these steps and the
figures of the six layouts.

Timing budget
~~~~~~~~~~~~~

A register-to-register path of the core at the slow corner has the budget below. The 5% late
derate applies to the whole path from the launching clock pin to the capturing D pin, so the
888 ps that remain after uncertainty and setup hold 846 ps of underated delay. The
clock-to-output is that of ``SDFHx1_ASAP7_75t_R`` at SS with a 40 ps clock slew and a 1.44 fF
load, the worse of rise and fall in its Liberty view. The setup time is that of the routed
timing report of run r07.

=====================================  ======
Item                                   ps
=====================================  ======
clock period                           943
setup uncertainty                      28
setup time                             27
5% derate on 846 ps                    42
flop clock-to-output                   93
logic and wire                         753
=====================================  ======

A read from a patch RAM starts at the macro's clock-to-output of 218 ps in its typical view,
or 240 ps with the 10% derate that every typical-only view gets. The read data therefore has
943 - 28 - 27 - 240 = 648 ps to the window register, or 617 ps of underated delay, for the
buffer and bank select and the wire, and it is registered after that one select level. The
RAM clock pins are aimed 80 ps ahead of the mean clock arrival at the registers
(``flow/settings.tcl``), and the routed tree of run r07 puts them 71 ps ahead on average at the slow corner
(clock report of the routing stage), which adds to the read path and is taken from the
address path. The macro figures are estimates, because the macros' timing views are typical
only.

The sign-off run r27 of release 2.0 measured a worst setup slack of 31.1 ps at the slow corner,
from ``res_ready`` into the enable of the result head gate, and a worst hold slack of 15.0 ps at
the fast corner. Release 1.2 (run r17) read 43.6 ps from a lane difference register of the SAD
into the total, and release 1.0 (run r07) 36.9 ps on the same kind of path.
