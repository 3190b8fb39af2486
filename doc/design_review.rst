Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, each working concrete cases through it. A second set of cases came from a later reading
of the plan and the requirements. Each row gives the failing case, its severity, the fix in the
specification and the bench run or layout run that covers it. Bench runs are named by their
plusargs, as in the testbench plan, section Runs, and each is one of the bench runs of the
design description.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - Strips that started four rows before the template held rows -4 to +3, but with
       f = 14/16 and d = +2.25 the taps need rows +3 and +4.
     - Both strips start three samples or rows before the template and cover -3 to +4 across
       and -3 to W + 3 along.
     - ``test=directed``: fractions 13, 14 and 15 with the offset at +2.25 and -2.25 samples
       on both axes of both lists, at 32x32, 8x8 and 16x32.
   * - DR-02
     - high
     - A two-word window cannot feed every group at offsets 3 and 4, so an evaluation took 9
       or 10 cycles and the block time depended on the search path.
     - Three-word window per row, one read per bank every cycle, each strip given its
       worst-case read count.
     - ``test=directed``: window offsets 0 to 6 on both axes of both lists for every W and H.
       The result time and ``CYCLES`` of every block against the formulas in
       ``test=directed``, ``test=malformed`` and ``test=registers``.
   * - DR-03
     - medium
     - Latency was counted from different points for candidates and neighbours, and the
       centre-to-address step added a cycle.
     - S0 adds the offset to the registered centre; latency runs from issue into S0 to the
       cost registered in the sorter or round compare.
     - ``test=workload``: ``FIGURE latency_cycles`` (17), held to 20 by the project's latency
       check. The sequencer's latency assertions, which hold candidates and neighbours alike,
       in every run.
   * - DR-04
     - low
     - At 7 lanes E = 10 and the block search takes about 262 cycles; 9 and 10 lanes bring
       no gain.
     - ``LANES`` = 8, stated in the specification with the reason.
     - First synthesis: 28,232 cells (run record First synthesis at full size), and the
       decision in the specification, section Sizing.
   * - DR-05
     - low
     - An 8-sample strip at offset 4 or more needs two words for one group, so 8x8 takes 4
       cycles, not 2.
     - Evaluation time is the worst-case read count per strip: 4 at 32, 2 at 16 and at 8.
     - ``test=directed``: every W and H, 8x8, 8x32 and 32x8 included, with one, eight and a
       third candidate count, result time against the formula.
   * - DR-06
     - high
     - A core reset in mid-traffic left ready high in the cycle the reset cleared the input
       registers, partners resumed mid-packet, and the status snapshot was cleared while the
       ring loaded it.
     - Ready outputs reset one cycle early, tags on every stream, restart at a packet
       boundary, snapshot handshake outside the core reset, core-in-reset status bit.
     - ``test=core_reset``: four core resets in mid-traffic, a beat offered in each cycle
       around the assertion, a ring read during the reset, the first beat after the release.
       ``test=ring_reset``: the same for the ring reset alone, and both resets together.
   * - DR-07
     - medium
     - A ninth candidate, a 160-beat patch with six candidates and a short template were
       not detected and corrupted later blocks.
     - Beat counts checked at issue, stores capped, extra beats discarded up to the last
       beat, ``res_error`` and a sticky bit.
     - ``test=malformed``: ninth and seventeenth candidate, short and long patch on each list,
       short and long template, size code 3, mixed sizes, tag mismatches, each followed by a
       normal block.
   * - DR-08
     - medium
     - mv0_x = 131,050 with d = +2.25 wraps to a negative vector while the cost belongs to
       the true position.
     - A neighbour whose vector leaves the 18-bit range gets the cost 65,535.
     - ``test=directed`` and ``test=random`` (seeds 1 and 2): both ends of every vector
       component of both lists, neighbours on the last value inside and the first outside.
   * - DR-09
     - high
     - With ``res_ready`` only registered, a result held with ready high is taken twice.
     - ``res_ready`` drives the result queue's advance directly; input streams land in
       two-entry skid registers.
     - ``test=result_ready``: ``res_ready`` held high over back-to-back results, toggled
       every cycle and random. Routed timing of the ``res_ready`` paths in the sign-off check
       slack (met at SS in the run r07, +113.4 ps from ``res_ready``, whose worst path anywhere
       had +36.9 ps).
   * - DR-10
     - medium
     - The grid was held to the whole 3% from ideal feed points, though the top's own drop
       to those points adds, and the template macros draw 5.3 W/mm2.
     - Feed points at the top's M8 crossings, design target 2% under the 3% limit, denser
       straps over the template macros.
     - Sign-off check ir with the feed points of the integration notes, and the project's
       IR share check on its report: 0.68% on VDD and 1.15% on VSS in the run r07. The drop
       map of that run (runs/ir_drop.png, ``make drop-map``) puts the template macros at 0.46% and
       0.42%, and the worst point, 1.15%, at the clock buffer between them.
   * - DR-11
     - low
     - The widest long bus is the 128-bit template copy from the west edge to the centre.
     - Routed on M6 and M7 over the list 0 macros, with a register stage midway if needed.
     - The project's placed-timing check, template path: the copy's two segments had 602.1 and
       546.4 ps of slack on the routed layout of the run r07, on sign-off's parasitics.
   * - DR-12
     - low
     - The unit estimates summed to 32,600 and the window adds about 900 cells.
     - Estimate corrected to 33,600 cells after synthesis.
     - First synthesis cell count against the unit estimates (run record First synthesis
       at full size).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-13
     - high
     - After a core reset with templates queued far ahead of the patches, sources that each
       restart at their next packet boundary resume with different blocks and stay mispaired
       for good.
     - The specification requires all four sources to restart with the same block after a
       core reset, resending discarded packets.
     - ``test=core_reset``: a core reset with templates queued far ahead of the patches, all
       sources restarting from one block.
   * - DR-14
     - high
     - A template packet of 129 beats or more fills the queue, its last beat never enters,
       and all streams stop.
     - The template writer stores at most five words a packet and discards further beats up
       to the last one, with a saturating beat count for the length check.
     - ``test=malformed``: templates 128 and 256 beats longer than their size needs, each
       followed by a normal block.
   * - DR-15
     - medium
     - The core side of the status handshake had no reset, so power-up could load a random
       snapshot and set false sticky errors.
     - The core side is reset by the ring reset synchronized into ``clk``, and the ring loads
       no snapshot until that reset has ended.
     - Every run reads ``ERROR`` as zero after power-up, ``test=malformed`` from flops at all
       ones and ``test=registers`` from random values. Sign-off gatesim repeats every run from
       three random starts and from all ones. The four-state check reads all 16 ring
       addresses after power-up and fails on any unknown read data bit.
   * - DR-16
     - medium
     - Nothing held the block to its 2% share of the IR-drop limit, so a block at 2.8% would
       pass and the top's own 1% would take cells to 3.8%.
     - A project check fails when the drop that sign-off reports exceeds 2% on either rail;
       the 3% limit stays as it is.
     - The project's IR share check on the sign-off report (1.15% worst in the run r07), seen to
       fail on a report of 2.41%.

Metal revision 1
----------------

Metal revision 1 (the specification, section Metal revision 1) was read against the
specification and the netlists at commit 069eff8, when the mapping of both grades and the first
trial layouts existed and before any sign-off run, and again at the commits up to 6d4bee1. The
reading traced every mapped net in release 1.2's routed netlists of both grades, evaluated the
four changed next-state functions over all their inputs with the Liberty cell functions (no
mismatch in either grade), simulated the patched ring module alone over handshake phases and
reset lengths, and read the layout tool's timing of the trial layouts. It found the faults
below; MR-01 dates from release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - MR-01
     - high
     - HOLD set, core idle, ``BLOCKS`` at 5. ``rst_n`` low for 9 ``clk`` cycles falls between
       two captures and between two ring edges: the first reads after it give ``STATUS``
       ``32'h8`` (bits 1:0 at 00, HELD 1) and ``BLOCKS`` 5, then ``BLOCKS`` 0 two ring cycles
       later. The ring samples the reset at 10 ns and the core takes a snapshot once every three
       ring cycles, so a reset shorter than about 34 ns can be missed; at the documented
       minimum of four ``clk`` cycles 12 of 43 start phases saw bit 0 read 1.
     - The specification and the interface now state that ``STATUS`` and ``BLOCKS`` show a core
       reset only if ``rst_n`` stays low for four ``ring_clk`` cycles (40 ns), and what a
       shorter one does. The fix in logic, a core-side flag that holds the reset until the next
       capture, needs a base-layer revision, because the only core-clock spare flop near the
       ring is now used.
     - ``test=held``: core resets of 40 ns at four handshake phases with HOLD set. The short
       resets stay a known fault, shown by ``test=held_short_reset`` (``make eco-short-reset``,
       not in the bench's run list), which fails on the revised RTL.
   * - MR-02
     - medium
     - The documents still described release 1.2's spares: the integration notes had no section
       on the revision and told a spare flop to keep SE and SI tied, the specification said
       that every flop is on a chain and that equivalence leaves the spares out, no spare list
       of the revision was kept, and the 1.06 GHz mapping placed ``ring.hold_sync.second``
       beside the sequencer.
     - The integration notes gained the section Metal revision 1 and a procedure that lets SE
       take a reset; the specification's sections Scan chains and Spare cells were corrected;
       the spare lists of both revisions are kept in runs/; the mapping's reason was corrected.
     - ``make eco-signoff-checks``: the spare lists, and the floorplan check with the
       revision's mapping, which fails on the revised layout without it.
   * - MR-03
     - medium
     - ``snapshot_held`` and ``status_held`` are spare flops whose SE carries a reset and whose
       SI stays tied, so they are on no scan chain and set only by function in test.
     - Written down as an exception of the revision in the specification, section Scan chains,
       with the move onto chains 0 and 1 for a base-layer revision.
     - The scan shift check on the revised layout (``make eco-signoff-checks``), which holds
       the 7,206 chained flops as released. The test coverage of the new logic was not measured.
   * - MR-04
     - low
     - A write that sets HOLD while a block's last input beat is taken lets the block issue
       before HOLD reaches the core; bit 3 then rises after that block's result, about 20 ring
       cycles later, not within eight ring cycles of the write.
     - The interface counts a block issued in the four core cycles before HOLD reaches the core
       as in flight.
     - ``test=held``: a HOLD write in the ring cycle of a block's last input beat.
   * - MR-05
     - low
     - Bit 3 reads 1 while bits 17:16 count results queued behind a low ``res_ready``.
     - The interface says that HELD means no block in flight, and that software which needs
       every result delivered also waits for bits 17:16 to read 0.
     - ``test=held``: reads of bit 3 at 1 with ``res_ready`` low are logged with bits 17:16.
   * - MR-06
     - low
     - When ``ring_rst_n`` falls, the handshake reset clears the core side's snapshot fields a
       few core cycles later, while the ring can still load for two or three ring edges, so a
       ``STATUS`` read then can return any bit 3 (as for every snapshot field since release
       1.0).
     - The interface leaves reads in the four ring cycles after ``ring_rst_n`` falls undefined.
     - ``test=held``: after each ring reset bit 3 is checked from four ring cycles after the
       fall of ``ring_rst_n``.
   * - MR-07
     - low
     - The layout stage accepts 23 (1.06 GHz) and 21 (1.20 GHz) dead ends of the tie nets at
       freed pins, runs no antenna check, and the router also rewired ``ring._0182_`` of the
       1.06 GHz grade, which the mapping does not name.
     - None needed: sign-off's routing and LVS checks pass with the dead ends, ASAP7 has no
       antenna rules (sign-off's antenna check is not applicable), and sign-off's frozen check
       counts every rerouted net, that one included.
     - Sign-off runs r21 and r22: routing, LVS and frozen pass; nets rerouted 35 and 31.
   * - MR-08
     - low
     - At the commit read first, eco/tb.patch did not exist, so the revised bench could not be
       built, and the 1.20 GHz mapping of that commit changed wires up to M7; a later one moved
       an M4 jog and a V3 cut of ``ring._0290_``.
     - The bench patch landed; the 1.20 GHz mapping swaps the pairs of the ring group's OAI22.
     - ``make eco-gate-bench`` on both revised netlists; ``make eco-masks``: V1, M2, V2 and M3
       only in both grades.

Base-layer revision 2
---------------------

Base-layer revision 2 (the specification, section Base-layer revision 2) was read against the
specification, the interface, the RTL and release 1.3's revised bench at commits d697396 (RTL)
and 4248ac0 (documents), before any layout of the revised RTL was judged. The reading simulated
release 1.3's revised bench with the 2.0 ID at both grades' periods, the same bench with the start
of the reset swept over the ring cycle in 0.5 ns steps, and a ring-level testbench with random
core, ring, overlapping and back-to-back resets, with a synchronizer model that resolves one cycle
late. It ran no synthesis, timing, gate-level or four-state simulation. It found the faults R2-01
to R2-06; the bench's new short-reset run found R2-07 afterwards.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2-01
     - high
     - A core reset shorter than about ten core cycles whose ``rst_n`` falls in a one-core-cycle
       window of the ring cycle: bit 0 reads 1 for one ring cycle, then bits 1:0 read 00 for one
       ring cycle with HELD and ``BLOCKS`` from before the reset, then bit 1 reads 1 until the
       renewed snapshot. The report level rises a core cycle after the reset and passes its own
       synchronizer and a ring register, so it takes over from bit 0 a ring cycle late. Release
       1.3's bench missed it because it starts every reset 1.0 ns after a ring edge.
     - Bit 0 also sets ``status_renewing`` (commit 9b1e4c3).
     - ``test=short_reset``: core resets of 4 and 9 cycles at 1.0, 3.5, 6.0 and 8.5 ns into the
       ring cycle at four handshake phases; ``make ring-case-report-dropped`` fails on d697396's
       ring; ``make check-ring``, the ring-level testbench.
   * - R2-02
     - high
     - A core reset that ends inside the handshake reset, with the report's synchronizer taking
       three cycles: the handshake reset cleared the report with no renewed snapshot, the copy
       still in the synchronizer set ``status_renewing`` after the ring's reset, and bit 1 read 1
       and bit 3 read 0 until the next core reset.
     - The handshake reset keeps a raised report, so a renewed snapshot always follows
       (commit 9b1e4c3).
     - ``make check-ring`` with the three-cycle synchronizer model; ``test=short_reset``, core and
       ring resets overlapping.
   * - R2-03
     - high
     - At the commits read, the bench in tb/ still expected ``ID`` ``32'h4D41_0100`` and had no
       held or short-reset run, ``eco/rtl.patch`` no longer applied, so CI and ``check-cases``
       stopped, and the commit message of d697396 named a bench that was not committed.
     - Release 1.3's revised bench moved into tb/ with the 2.0 ID and the short-reset run in the
       run list; release 1.3's patches, mappings and configurations left the head.
     - ``make check-cases`` and CI on the head; sign-off's bench check (runs r27 to r30).
   * - R2-04
     - low
     - Two resets close together: when the later ``rst_n`` falls after the earlier reset's renewed
       snapshot is taken, bit 1 reads 0 for one to three ring cycles between the two reports. The
       interface had said that bit 1 stays 1 until the renewed snapshot of the later reset.
     - The interface now says when two resets are reported apart; no logic can hold bit 1 across
       the load of a snapshot taken before the later reset reached the core.
     - ``test=short_reset``, the back-to-back pairs; ``make check-ring``, back-to-back resets
       20 to 80 ns apart, checked against the restated rule.
   * - R2-05
     - low
     - The specification said that the sign-off configurations list the new synchronizer and the
       two qualified fields as crossings of their own; at the commit read they did not.
     - The entries were added (commit c6ace16).
     - Sign-off's crossings check, runs r27 and r28.
   * - R2-06
     - low
     - The specification's section Scan chains pointed to chain lengths that no section gave.
     - The lengths of release 2.0's layouts are given in that section.
     - ``make check-scan`` on runs r27 and r28.
   * - R2-07
     - medium
     - A ring reset of the four-cycle minimum with HOLD set and the core idle: 4.8 to 5.8 ring
       cycles after ``ring_rst_n`` rises, two ``STATUS`` reads gave ``32'h8`` (HELD 1) with HOLD
       already cleared, at 5 of 8 phases at 943 ps and 6 of 8 at 833 ps. The core side of the
       handshake leaves its reset a few core cycles after the rise, before the ring's reset clears
       HOLD, and takes one more snapshot with the old HOLD. Release 1.3 has the same fault; its
       held run used ring resets of six cycles.
     - Bit 3 reads HELD only while ``CONTROL.HOLD`` is set (commit c077626).
     - ``test=short_reset``, ring resets of four cycles at several phases; ``make
       ring-case-held-unmasked`` fails on 9b1e4c3's ring.

Release 1.3's findings in release 2.0:

=====  =========================================================================================
ID     Status in release 2.0
=====  =========================================================================================
MR-01  Closed by the reset report: ``test=short_reset`` passes at the four-cycle minimum in both
       simulators at both periods, in sign-off's bench and gate-level checks (runs r27 to r30),
       and ``make check-ring`` passes with both synchronizer models.
MR-02  Closed: the integration notes, section Base-layer revision 2, and the spare lists of runs
       r27 and r28 (runs/spares.txt, runs/spares_1g20.txt) describe release 2.0.
MR-03  Closed: the new registers are scan flops on the chains (``make check-scan`` on runs r27
       and r28); only the spare flops are off the chains.
MR-04  Closed: ``test=held`` is in the run list and passes (runs r27 to r30).
MR-05  Closed: documented in the interface; ``test=held`` logs bits 17:16 under HELD.
MR-06  Stands as documented: reads in the four ring cycles after ``ring_rst_n`` falls are
       undefined. ``test=short_reset`` checks every read from four ring cycles after the fall.
MR-07  Belongs to release 1.3's revision stage (runs r21 and r22); release 2.0 has no revision.
MR-08  Closed: the bench is in tb/, and release 1.3's patches are in its commit.
=====  =========================================================================================

Metal revision 1 of base-layer revision 2
-----------------------------------------

The ``make eco-*`` targets named in this section are those of release 2.1's commit 706e3b8.

Release 2.1 (the specification, section Metal revision 1 of base-layer revision 2) was read
against the specification, the interface, release 2.0's RTL and bench, the spare lists and both
grades' spare mappings at commit cebc986, before any sign-off run of the revised layouts. The
reading traced every net that the mappings name to its driver in release 2.0's routed netlists,
compared the revised routed netlists with release 2.0's pin by pin, ran release 2.0's bench on
the patched RTL at 943 ps, and ran a ring-level checker of its own with synchronizer models of two
and three cycles, one that resolves near the edge, and clears of bit 7 in 40% of ring cycles, at
both periods. It ran no timing, scan shift, gate-level simulation or equivalence check of the
revised layouts. It found the faults R21-01 to R21-06; the mappings and the patched RTL were
found to agree in both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R21-01
     - high
     - The revision had no bench of its own: eco/design.json ran release 2.0's bench, which
       expects ``ID`` ``32'h4D41_0200`` and ``ERROR`` bit 7 at 0, so its short-reset, core-reset,
       registers and ring-reset runs fail on the patched RTL, and no run checked the flag's rule.
       The ring-level testbench never read ``ERROR``.
     - The revised bench, eco/tb.patch (the 2.1 ID, bit 7 checked in every ``ERROR`` read, the
       reset-flag run), and the ring-level testbench's patch, eco/ring_tb.patch (tb/test_plan.rst,
       section Metal revision 1 of base-layer revision 2).
     - ``make eco-bench`` in both simulators at 943 and 833 ps; ``make eco-bench-case`` and
       ``make eco-check-ring-case`` fail on release 2.0's RTL; ``make eco-check-ring``; sign-off's
       bench, coverage, mutants and gate-level checks of runs r33 and r34.
   * - R21-02
     - high
     - With the flag stitched into chain 0, chain 0 holds 124 flops and returns the bits as
       shifted in, while the specification and the integration notes still gave 123 flops and a
       complemented chain 0, so a test program built from them would miscompare chain 0.
     - Both documents give release 2.1's chain 0; the revision's scan check takes the chain list
       that ``make eco-chains`` writes.
     - ``make check-scan`` on both revised layouts with the revised chain list (chain 0 124 flops,
       true); with release 2.0's list on the revised 1.06 GHz layout it fails, chain 0 returning
       128 of 256 bits wrong (layouts of commit 2440cac).
   * - R21-03
     - low
     - A ring reset alone: a snapshot load already under way when the handshake's reset rewrites
       ``snapshot_reset`` takes it, sets ``status_reset`` and the flag, and an ``ERROR`` read
       served 2.1 to 3.0 ring cycles after ``ring_rst_n`` falls returns bit 7 as 1 until the ring
       reset reaches the ring's registers. The interface said that no set term is raised by a
       ring reset alone.
     - The interface and the specification state the window, as release 2.0 does for
       ``STATUS``; no logic change, since the ring reset clears the flag a ring cycle later and a
       metal change cannot move the load's gate.
     - ``test=reset_flag``, ring resets alone at four phases (bit 7 last read 1 at 3.8 ring
       cycles after the fall, bound 4); ``make eco-check-ring``.
   * - R21-04
     - low
     - The specification referred to an integration notes section, a bench patch and run
       records of release 2.1 that did not exist yet, and runs/ held release 1.3's revision lists
       under the names that the revision's checks write.
     - The section, the patch and the records were written, and the revision's checks write the
       lists of release 2.1 (``make eco-signoff-checks``).
     - The documents and runs/ at the release commit; ``make eco-signoff-checks`` of runs r33 and
       r34.
   * - R21-05
     - note
     - No setup or hold figure of the new paths was on record.
     - ``make eco-paths`` runs in ``make eco-signoff-checks``.
     - Runs r33 and r34 (runs/r31_r36_release_2_1.rst).
   * - R21-06
     - note
     - The interface allowed a clear to be held off one ring cycle after bit 1 first reads 0
       when the report's synchronizer takes a cycle more than the toggle's; that cannot happen,
       since the report level falls at the core clock edge that sends the renewed snapshot.
     - The interface and the specification restated: a clear takes effect from the ring cycle in
       which bit 1 first reads 0.
     - ``test=reset_flag``, clears in each ring cycle of a report; ``make eco-check-ring`` with
       only the report's or only the toggle's synchronizer taking three cycles.

Base-layer revision 3
---------------------

Release 3.0 (the specification, section Base-layer revision 3) was read against the
specification, the interface, release 2.1's RTL and bench, the power plan (doc/power.rst) and the
first layout of the 1.06 GHz grade, by a reviewer who had no part in the change. The cases were
worked through the RTL, the macro models and Liberty views, and small simulations; no layout or
sign-off was run for the review. The review found the faults R3-01 to R3-06. It found each RAM
gate enabled by exactly the RAM's own enable pins, the read data held across gated cycles as with
the enable low, no glitch at the change of ``scan_en`` in either clock phase, the stage gates
opening a cycle before the SAD takes each group, and the plan's power arithmetic right.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R3-01
     - high
     - The bench that design.json named (release 2.0's ``tb/maracas_tb.sv``) failed every run on
       the new RTL: after power-up with the core in reset, ``ERROR`` read ``00000080`` against
       ``00000000``, and ``ID`` read ``4d410300``. Sign-off's bench, gate-level, coverage,
       mutant and power checks could not pass.
     - Release 3.0's bench is release 2.1's bench with ``tb/base3.patch`` (``ID`` 4D41_0300 and
       the clock gate check), built in build/bench, and design.json names it with release 2.1's
       twelve runs.
     - ``make bench-both`` at 943 ps; sign-off's bench, gatesim, coverage and mutants in runs r41
       to r44, the 1.20 GHz grade's at 833 ps.
   * - R3-02
     - medium
     - Release 2.1's metal-revision targets still patched ``rtl/``: ``eco/rtl.patch`` failed on
       the new ring, so ``make ci`` stopped, the cases that expected the base ring to lack the flag
       passed where they must fail, and two ring case patches no longer applied.
     - The revision's patch, mappings, configurations and stage left the head (they stay in
       commit 706e3b8). The flag's ring bench runs on ``rtl/`` in ``make check-ring``; its bad
       input is release 2.0's ring module; the two case patches were remade.
     - ``make check-ring``, ``make check-cases`` (``ring-flag-case``,
       ``ring-flag-mutant-cases``, ``bench-flag-case``), ``make ci``.
   * - R3-03
     - medium
     - No configuration included the limits with the power goals, so no target checked them.
     - ``signoff/maracas-base3.toml`` and ``maracas-1g20-base3.toml`` include their own limits;
       ``make signoff`` and ``make release`` run them.
     - Sign-off's goals check in runs r41 and r42.
   * - R3-04
     - low
     - The plan said that a RAM gate's enable path was shorter than the path into ``ce_in``. It
       is the same net, but the gate's clock pin is ahead of the RAM pin by the gate and buffer,
       so the enable has some 100 ps less slack: 181.9 ps at the gate of list 0's bank 0 against
       301.2 ps at its ``ce_in``, and the template write gates read -54 ps at the clock-tree stage
       before their LVT swap.
     - The plan restated with these figures; ``make gate-timing`` reports every RAM gate's
       enable slack and insertion delay at SS and FF.
     - ``make gate-timing`` in runs r41 and r42.
   * - R3-05
     - low
     - The clock-tree stage corrected each RAM pin's aim once and never reported the result: all
       12 pins missed the 10 ps tolerance by 11 to 32 ps in the first 1.06 GHz layout, and the
       1.20 GHz grade's 80 ps lead could not be reached at all.
     - The report marks every pin outside the tolerance, early or late. The 1.20 GHz grade aims
       50 ps ahead of the registers. A repeated correction was tried and moved the 1.06 GHz pins
       later, since the tree's levels near the RAMs are some 50 ps apart, so it was dropped. Hold
       into the RAMs is judged by sign-off and by ``make gate-timing`` at FF.
     - ``4_cts_macro_clocks.txt`` and ``make gate-timing`` of runs r41 and r42.
   * - R3-06
     - note
     - The plan said the template files were accessed four times a block (five writes and five
       reads) and the sequencer and template queue drew under 1.1 mW (1.47 mW); the
       specification's gate table still had 20 gates; the runs list lacked r37 and r38.
     - Corrected.
     - doc/power.rst, the specification's gate table, runs/runs.rst.

Compact derivative
------------------

The outline and floorplan of the compact derivative (the specification, section Compact
derivative) were read against the specification and release 3.0's floorplan before any layout of
the derivative was run, by a reviewer who had no part in the plan. The cases were worked out by
arithmetic and measured on release 3.0's placed and routed layouts (runs r41 and r42); no layout,
timing or IR run of the derivative was made for the review. The review found the faults R4-01 to
R4-07. It found the outline's arithmetic, the band and macro geometry, the cells by region, the
west and north pins, the RAM read and address paths and the capacity over the RAMs right.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R4-01
     - high
     - With the ring pins at release 3.0's heights, the scan pins of the shorter core's chain
       bands land on ring pin tracks: ``scan_in[12]`` on the track of ``ring_in_data[6]`` at
       46.668 um. The placer then moves the ring pin a track without a message, which changes
       the edge's order, and the floorplan stage did not look.
     - The ring pins move 18 tracks (0.864 um) south, the nearest shift that leaves every scan
       pin a track of its own. The floorplan stage stops when a pin lies off the place that its
       pin file gives along its edge.
     - ``floorplan-track-case`` in ``make check-cases`` (the unshifted ring pins stop the stage);
       the floorplans of runs r46 and r47.
   * - R4-02
     - medium
     - The specification's starting utilization of 52% needs 31,284.9 um2 of core, and the
       largest core in the slot is 27,060.5 um2, so the derivative starts at 60.1%; the plan did
       not say so, and the floorplan check's 50% to 60% band would fail it.
     - Stated in the specification and the README as a target that the slot cannot meet. The
       floorplan check holds the compact outline to 58% to 68% and to the slot's area.
     - ``make check-floorplan OUTLINE=compact`` on the placed and routed layouts of runs r46 and
       r47.
   * - R4-03
     - medium
     - The plan counted the tracks over the RAMs but not the nets: 327 to 415 crossed each RAM
       column on M6 in release 3.0 and 138 to 159 more in the band, three quarters of them in the
       RAMs' south part by the read-data pins, where release 3.0 already overflowed by 7 to 14
       tracks at global route.
     - The demand is in the specification, and the first placement's trial global route judged
       it before any detailed routing.
     - Trial global route of the first placements: 8 (1.06 GHz) and 1 (1.20 GHz) tracks of
       overflow after its extra passes, 5.9% of the die above the detailed router's reach
       against 3.3% and 2.7% in release 3.0, the tightest spot over list 1's RAM 1 as predicted;
       the routing stage's global route ended at 4 tracks in each grade and detailed routing
       with no violation (runs r46 and r47).
   * - R4-04
     - medium
     - The cells pushed out of the lists' channels go to the centre's edges, where the 1.20 GHz
       grade's least stage (S4, ``lane_phase`` to the predictions) lies. The plan also said that
       the shorter core brings the lanes closer, which it does not, and put the compare-and-select
       in the sorter.
     - The two claims dropped; the compare-and-select is in the sequencer, with +141.7 ps in
       release 3.0's 1.20 GHz grade. The 1.20 GHz grade's placed slack is compared with release
       3.0's at each stage.
     - Runs r46 and r47, section on the first layouts in their record.
   * - R4-05
     - low
     - The plan mirrored list 1 about x = 170.04 um, which put its RAMs 0.096 um west of release
       3.0's places; release 3.0's centre line is at 170.10 um.
     - ``list_mirror_axis`` 170.10 um.
     - The routed layouts of runs r46 and r47 have every macro at release 3.0's x place.
   * - R4-06
     - low
     - Numbers in the plan: the 41-step die leaves 0.24 um below the RAMs, not 0.48 um; the east
       strip is 35.46 um wide; the IR figures mixed the grades; the feed points' committed copy
       was named as if the stage wrote it; the centre's cells are mostly interpolators,
       sequencer and result unit.
     - Corrected in the specification.
     - The specification, section Compact derivative.
   * - R4-07
     - note
     - Release 3.0's worst IR drop lay in list 0's bank 0 channel, where the derivative puts
       more cells, so the drop follows the local current density, which rises by about a quarter
       there; the review estimated about 1% at 1.06 GHz and 1.1% at 1.20 GHz.
     - Stated in the specification.
     - Sign-off's IR check in runs r46 and r47.

Low-profile derivative
----------------------

The plan of the low-profile derivative (the specification, section Low-profile derivative) was
read before any placement by a reviewer who had no part in it. The cases were worked out from the
floorplan stage's DEF and moved pin file, the 256x64 macro's LEF, the feed points, the settings
and the RTL, with short scripts of the reviewer's own, and no make target was run for the review.
A placement of the first floorplan had been started before the plan was written and had run to
the end; its database was deleted unread, and the review quoted its reports only as supporting
evidence (R5-09). The review found the faults R5-01 to R5-09 and stopped there.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R5-01
     - high
     - The north data pins do not lie over their own half's channel. In release 3.0's pin order
       the low and high halves of each bank alternate 51 to 68 times along the edge, so with the
       order kept each half spreads over the bank's whole span of 55 um: 376 of the 512 pins lie
       more than 4 um outside the channel of their macro, up to 48 um, about 11,000 um of wire
       east-west over the macro row in all.
     - Kept as specified: the pins keep release 3.0's order and each macro holds its half of the
       word, both requirements of the derivative, and no split of the bits by pin place or change
       of order was made. The cost is stated in the specification and measured.
     - The trial global route at placement and the routed wire length of runs r54 to r58, and the
       patch inputs' slack in the interface report of the recorded runs.
   * - R5-02
     - high
     - The lane controls' rule contradicted itself: a group of four lanes under half a list
       spreads over about 80 um, over the plan's 60 um split limit, and nothing measured it. The
       clone rule never clones a register with 50 ps or more of slack however far its loads lie.
     - Eight lane groups of two lanes before the first placement, and copies for any register
       whose loads lie in several groups over more than 40 um whatever its slack
       (``flow/outline_low.tcl``, ``flow/clone.tcl``).
     - Clone reports of runs r54 to r58: the ``lane_phase`` registers' loads spread over 16 to
       28 um in both grades, so the 40 um rule cloned none; the slack rule cloned six registers
       into 18 copies at 1.06 GHz (r57) and four into 12 at 1.20 GHz (r58).
   * - R5-03
     - medium
     - Every window-row register takes data from both banks, whose same halves now lie 81.0 um
       apart (47.4 um in release 3.0), so at least 120 nets a list cross the band for the bank
       select, which the plan's crossing count left out.
     - Counted in the specification; the pairs keep their order (bank 0 low and high, then bank
       1), so each bank's write pins stay over adjacent channels.
     - Trial global route of runs r54 and r55 (tightest spots at x = 102.6 to 107.2 um, by list
       0's bank 0, 121% and 119%; 2.6% and 2.4% of the die above the detailed router's reach);
       detailed routing with no violation.
   * - R5-04
     - medium
     - The plan counted M7 as an east-west layer over the macro row, where only M6 runs east-west
       (about 524 free tracks, 420 after the router's adjustment), and left out the 128-bit
       template word that crosses list 0's band.
     - Corrected in the specification.
     - Trial global route of runs r54 and r55.
   * - R5-05
     - low
     - The plan put the feed points over the macro row only, where half the rows lie over the
       band, and expected release 3.0's drop, where the band's current density is 0.38 against
       0.31.
     - Corrected: about 1% expected.
     - Sign-off's IR check of the recorded runs.
   * - R5-06
     - low
     - Arithmetic: the 52% die is 408.6 x 81.73 um (33,395 um2), not 407.2 x 81.4 um; the channels
       are 6.936 um as placed and the pair backs 0.136 um apart, after the macros' shift onto the
       pin tracks; the size report calls the slot's die the exact die.
     - Corrected in the specification.
     - The specification, section Low-profile derivative.
   * - R5-07
     - low
     - The channels hold the patch skids' 1,024 flops and the template skid, so some chains run
       through the macro row; 26 of the 48 scan pins lie beside list 1's macros, and three lie one
       track from a ring pin.
     - Stated in the specification.
     - ``make check-scan`` on the recorded runs.
   * - R5-08
     - note
     - 82 of the 138 gaps between west pins fall to one M4 track (80 on the first map); each bank's enable now drives
       two clock gates 40.5 um apart.
     - Stated in the specification and the integration notes; the gate timing covers all 16
       gates.
     - ``make gate-timing`` on the recorded runs.
   * - R5-09
     - note
     - A placement of the first floorplan existed before the review.
     - Deleted unread; the placements of record ran after the plan's revision.
     - Runs r54 and r55 are the first placements of record.
