F02: Tagger time across a core reset, markers at QUIET 1, and the grid's supply pins
====================================================================================

Three faults of release 1.2 changed the frozen design: two in the RTL and one in the power grid. Each RTL fault was first shown by a bench run that failed on the RTL of release 1.2, and each is mended where it arose.

Tagger time across a core reset
-------------------------------

The tagger time and its wrap bases were cleared by the tagger side's clear, which a core reset also raises. After a core reset the first accepted event loaded the time again, with the bases of wrap 0. Once the time had wrapped, every later event therefore lay 2^26 units early, and a first tag ahead of the tagger time moved every marker ahead with it. The specification's Resets stop only capture and the flop FIFOs' write sides in a core reset. The tagger time is now cleared by the synchronized tagger reset alone (commit 4542541).

The bench run ``reset_core`` now starts its tagger time 100,000 units below 2^26, so the time wraps before the first core reset, and after the third reset the first event is 600 units ahead of the tagger time. On the RTL of release 1.2 it failed with 466 mismatched symbols. With the repair it passes.

Markers at QUIET 1
------------------

At ``QUIET`` 1 each enabled channel writes a word in every tagger cycle, so the deskew FIFO's read side, one word a core cycle, was 94% busy. A marker needs no credit but waits behind an event that does. Whenever a leaf's four credits were out, the read side stopped, and with 6% of headroom it did not catch up before the 512 places filled. The repair writes a marker over the last stored word when that is a marker and three or more words were stored in the cycle before, so while the read side waits the stored words grow by at most two for each event from three stored words on (commits 309539f and fd58b87).

The bench run ``burst`` gained the sustained load at ``QUIET`` 1 and ``LATENCY`` 1600 on channels 0, 1, 4 and 5 (two on each first merge node), 0.265 events a tagger cycle each, for 5,000 symbols. The deskew FIFO occupancies below were read by a probe of the bench's own build, which is not committed.

=========================  ===============================  ======================
RTL                        channels 0, 1, 4, 5 at QUIET 1   result
=========================  ===============================  ======================
release 1.2                512 words each, events dropped   460 mismatched symbols
release 1.2, QUIET 2       at most 116 words                passes
replacement                at most 116 words                passes
=========================  ===============================  ======================

The 116 words come from the first part of the run, the bursts of every channel. The same load on channels 0 to 3, all four on input A of the root, lost events at ``QUIET`` 1 before the repair (512 words, and up to 399 at ``QUIET`` 2) and loses none after it at ``QUIET`` 1 or 2. The accumulator then falls behind real time, though, because that input carries one item a cycle, so the last symbols came out later than the run's 6 us drain allows. This case is not part of the bench.

The first form of the repair compared the write and read pointers in the cycle of the write. In trial n1 it placed the read pointer, across the SRAM in the channel's north band, in front of the SRAM's write address, and the flow's placement setup slack was -6.279 ns (final -5.124 ns, 1,910 tracks of overflow). The kept form takes the decision from a write-side flop that holds whether three or more words were stored in the cycle before, and the new flops join the channel's south fence. Trial n3 closed every stage of the flow: placement +0.197 ns, global route +0.028 ns, final +0.070 ns setup and +0.093 ns hold, 93 tracks of overflow, no pin over the slew limit.

Supply pins of the grid
-----------------------

The core grid had its pins on met5, so every met5 strap was a supply pin over its whole length, and sign-off fed each net over all of them. The 0.027% static drop of release 1.2 therefore assumed an ideal supply at every point of the grid. met5 is the kit's top metal, the block's abstract covers it but for the straps, and the straps ended at the core, so the chip could reach them nowhere. The met5 straps now run to the die's west and east edges, and each net's pins are 10 um of every strap at either edge (commit 842d5eb). Sign-off then feeds each net at those pins only.

=====================  ========================================  ========================================
layout                 VPWR                                      VGND
=====================  ========================================  ========================================
run r24 (release 1.2)  0.027% or less, every strap fed along it  0.027% or less, every strap fed along it
trial n1               2.36% (42.5 mV)                           2.32% (41.7 mV)
run r27                2.36% (42.5 mV)                           2.32% (41.8 mV)
=====================  ========================================  ========================================

The drop of trial n1 was read by sign-off's ir check alone on that layout. On r27 the lowest ``VPWR`` voltage is at the output buffer's high SRAM, 3.2 mm from the west edge. A grid fed from one edge only was not analysed. At 2.36% the grid meets the 3% limit without a change of strap width.

Sign-off
--------

Run r27, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r27`` from a clean clone of commit 5e77468 with an empty build folder and an empty home folder, rebuilt trial n3's layout bit for bit and ended in SIGNOFF PASS with 28 checks passed. Every project step passed but the views check of that commit, which took each met5 strap for a whole supply pin::

    MISS  supply pins on the grid: 103 met5 straps of the grid, 206 supply pin shapes, 103 straps not in their net's pin
    make signoff: failed: [views-check]

The views check of commit b42c851 requires each strap to run from edge to edge with one pin of its net at each edge. It passes on r27's views, and ``make views-faults`` on trial n3's views caught 27 of 27 wrong copies, among them a supply pin moved 100 um in from the edge.

====================================  ===============================  ===============================
figure                                run r24 (release 1.2)            run r27
====================================  ===============================  ===============================
setup at ss, tt, ff (functional)      +0.218, +3.017, +3.383 ns        +0.270, +2.718, +3.378 ns
hold at ss, tt, ff (functional)       +0.478, +0.178, +0.078 ns        +0.519, +0.200, +0.091 ns
core clock insertion and skew (ss)    3.787 ns, 0.354 ns               3.764 ns, 0.364 ns
tagger clock insertion and skew (ss)  2.535 ns, 0.247 ns               2.395 ns, 0.304 ns
slew ratio of the extractions         1.131                            1.080
global route overflow                 67 tracks                        93 tracks
power (sign-off workload)             331.6 mW                         331.4 mW
power, every channel disabled         82.6 mW                          82.0 mW
sustained events per 1000 cycles      1092                             1092
====================================  ===============================  ===============================

Not checked: the load at ``QUIET`` 1 on channels of one half alone, whose lateness is above; a grid fed from one edge; the RTL's loop latency beyond the bench's own assertion.
