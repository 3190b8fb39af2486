First synthesis at full size
============================

Synthesis of the complete RTL at eight lanes, 943 ps, slow corner (SS), RVT and LVT cells, on
commit 49d6812 (``make synth``). Every unit and all ten macros were in from this first run.

Cell count against the plan
---------------------------

The plan's unit estimates add up to 33,600 cells after synthesis. The synthesized netlist has
28,232 instances, 10 of them macros, with 7,204 flops and 16,028 um2 of Liberty area, of which the macros take 11,558 um2 (their
LEF outlines cover 11,798 um2). The skid registers are counted with the stream that owns them.

============================  ===========  ============
Unit                          Plan         Synthesized
============================  ===========  ============
patch write (2, with skids)   1,500        1,413
patch read (2)                10,000       7,900
interpolators (16)            11,200       7,622
bi average, SAD, template     1,500        1,889
template queue (with skid)    3,000        1,691
sequencer (with skid)         2,500        3,138
sorter                        1,500        665
result queue                  1,200        1,310
ring node                     1,200        577
top, gates, synchronizers     small        1,872
============================  ===========  ============

The interpolators came out smaller than planned because the 4-bit phase weights reduce each
product to a few shifted additions, and the patch read because its 19-way alignment select is
one-hot from a registered code. The top's 1,800 cells are logic that synthesis moved across
module boundaries, mostly inverters for the QN-only flops.

Lane count
----------

At seven lanes an evaluation takes 10 cycles, the candidate latency becomes 19 cycles before
any transport stage and the block search about 262 cycles, so it misses both bounds. Nine or
ten lanes leave the extra lanes idle, because four reads per bank still bound a strip of 32.
The lane count therefore stays at 8. The planned placed size of 50,000 cells is not reached
and is not padded: the placed layouts hold about 38,000 cells (see the layout runs), and the
estimate in the specification is corrected to what was measured.

Timing at synthesis
-------------------

The synthesis estimate with layout buffers gave +1 ps. By ideal clocks before repair the worst
paths were the lane phase registers of the patch read (about 48 loads each) into the first
filter of the interpolators, and the template queue's fill count into the slot enables.
