C06: leaf trees built by the clock stage's own script
====================================================

Run r13 left the core clock at 5.26 ns of insertion and 0.597 ns of skew at ss, with the leaf trees of the tree builder below the nine gates and nine taps taking 1.7 to 2.1 ns and corrected afterwards by halving, moving and copying their cells (run records C03 and C05). With ``cts(leaf_builder) script`` the clock stage now builds those eighteen trees itself (``flow/leaf_trees.tcl``); the tree builder still makes the tagger and APB trees, and the corrections run on those alone. With ``cts(leaf_builder) builder`` the stage wrote the same DEF as run r13 (sha256 a078738e...), so the old flow is intact. Every run below is a full flow with four threads on the commit named plus the change described; the figures are the clock report's on the final database (ss, maximum RC, no derates), ``make slew-nets`` and ``make flow-check``.

Design
------

Each root's clock pins (flops, latches and SRAM clock pins) are grouped by fence, and a pin in no fence counts in the nearest. Each group is cut along the longer side of its box, by count, until a part holds at most 32 pins within 100 um and its load estimate fits the driver's budget; a driver stands at the centre of each part, in the fence of its loads. Drivers whose net the placement parasitics then put over budget give part of their loads to a copy. The levels above are clustered the same way by load alone, within one fence. The root's own drivers stand beside the gate or tap, each over one part of the level below that its load allows, the wire from the root counted, and as many as the root can drive at 0.06 pF. The budgets come from the slow corner's tables: 0.22 pF for clkinv_16 and 0.15 pF for clkbuf_16, which give about 0.25 ns edges. The four pins of the channels' and merge region's trees that lie in other regions' fences (scan lockup latches) hang on buffer chains, one clkbuf_16 every 500 um, since no level of the tree can carry 1.5 to 3.7 mm of wire.

Three levels did not fit. The timer here does not add up paralleled drivers: four clkbuf_16 in parallel on one 0.47 pF net each showed 0.71 ns of slew (run r14s1), so the paralleled spine planned for the merge region reads as overloaded in the flow and in the slew check. With one cell per net, a gate (sdlclkp_4) drives about two clkinv_16 inputs or seven clkbuf_16 inputs at 0.06 pF, and a channel's root driver then took 0.9 pF over 39 region drivers (run r14s2). Every tree therefore has four levels from the root, clkbuf_16, clkinv_16, clkinv_16 and clkbuf_16 at the registers, the same in all eighteen, so that their delays match by construction. The cells under the root's drivers stand halfway from the root to their loads, so that the wire through a gap to the south band is shared; the legalizer pulls those over the SRAMs into their fences, which is the largest move, 344 um (``clock_level2_tap_7_5``). The root's drivers stay in the fence where the root stands (the north band), not in their loads' fence: in the south fence they would stand at the top of the gap strip, 0.66 mm from the gate, which drives 0.15 pF no faster than 0.7 ns at ss.

Level tables
------------

The clock stage writes ``reports/cts_leaf_trees.txt``: per tree and level the cells, the largest net, the worst slew at the level's loads and the longest delay from a cell's input to its loads, on placement parasitics at ss. All eighteen trees of run r14s4 together:

=====  =====  ===============  ==============  ==============  ================================
level  cells  largest net      worst slew      longest delay   routed (r14s3, maximum RC)
=====  =====  ===============  ==============  ==============  ================================
0      18     0.065 pF         0.320 ns        0.647 ns        0.057 pF, 0.285 ns, 0.548 ns
1      88     0.183 pF         0.293 ns        0.548 ns        0.160 pF, 0.266 ns, 0.507 ns
2      98     0.258 pF         0.271 ns        0.353 ns        0.278 pF, 0.299 ns, 0.376 ns
3      188    0.204 pF         0.216 ns        0.290 ns        0.201 pF, 0.216 ns, 0.285 ns
4      1146   0.121 pF         0.229 ns        0.414 ns        0.113 pF, 0.197 ns, 0.416 ns
=====  =====  ===============  ==============  ==============  ================================

Level 0 is the gate or tap itself. The routed column reads r14s3's final database with ``report_leaf_levels`` and both extractions, without the merge gate's tree: there the routed repair had buffered the gate's output, which drove five lockup chains as well as ten root drivers at 0.62 ns at the clock stage, and the walk stops at a plain buffer. Run r14s4 (a trial on commit 9a078a5) hung the chains on the first root driver and held the root to 0.06 pF, which put the merge gate's edge at 0.32 ns.

Results
-------

======================================  ================  ================  ================
figure                                  r13 (builder)     r14s3 (script)    r14s4 (script)
======================================  ================  ================  ================
core insertion at ss                    5.26 ns           4.92 ns           4.90 ns
core skew at ss                         0.597 ns          0.890 ns          0.800 ns
clock pins over 0.5 ns (flow)           0                 0                 0 (9 data pins)
final setup, hold                       0.000, +0.065 ns  0.000, +0.057 ns  -0.021, +0.067 ns
global route overflow                   170 tracks        157 tracks        159 tracks
leaf-tree cells of the core clock       about 1,650       1,622             1,619
======================================  ================  ================  ================

The gates' clock now arrives at 2.96 to 2.98 ns (r14s3), and the registers 1.4 to 1.9 ns later: the channels' trees spread 0.35 to 0.48 ns each once routed, and the merge region's gate tree is the earliest, 4.03 ns, where the latest register, on channel 6's tap, is at 4.92 ns. The balance step evens out only the trees' means on placement parasitics (11 delay cells), and the routes move them apart again.

What failed or went unchecked
-----------------------------

The core insertion misses its 4.0 ns limit and the skew its 0.6 ns limit in both script runs. Run r14s4 took the skew to 0.800 ns, but its routed repair ended at -0.021 ns of setup at ``g_channel[3].u_channel.u_mapping.shifted_symbols[19]`` and left 9 data pins of channel 3's mapping over the slew limit, after 165 s where r14s3's took 55 s; that was not traced in the time, so the flow keeps r14s3's trees and r14s4's change stays out. The build holds r14s4's layout. What limits them, stage by stage: the feed and trunk bring the clock to the gates at 2.96 ns; the gate adds 0.5 to 0.65 ns at the load it can drive; four levels of 0.3 to 0.55 ns follow where three were planned; and within a tree the clusters differ in wire (0.05 to 0.12 pF at the registers' level), which the routes widen to 0.35 to 0.55 ns. No delay cells were put at early clusters (``cts(leaf_balance_passes)`` stays 0). The lockup latches keep their chains of up to seven buffers, which the clock report counts as no register. Sign-off, the equivalence check and the scan simulations were not run on these layouts.
