C07: the core clock on a drawn trunk, three distributions
=========================================================

Run r13 left the core clock at 5.26 ns of insertion at ss against 4.0 ns. Its feed and trunk took 2.72 to 2.77 ns routed against a budget of 1.85 ns, because the router stepped each stage between met3 tracks through a via pair beside every power stripe (run record C05), and its leaf trees took four to six levels. The attempts of run records C03 and C05 all kept that routed trunk and the tree builder's leaves, so they count as one distribution here. This record adds two more: the trunk drawn on its own tracks with the tree builder's leaves, and the same trunk with leaf trees built by the clock stage's own script (run record C06).

Every run below is a full flow with eight threads or fewer, on the commit named or, for a trial, on that commit with the change described. Figures are the clock report's on the final database (ss, maximum RC, no derates), ``make trunk-stages``, ``make slew-nets`` and ``make flow-check``.

The drawn trunk
---------------

The floorplan keeps the gates' row free: hard blockages cover it between the taps, end caps and gates. The clock stage puts every stage's cells on free sites of that row, each copy on the site nearest its place, and fixes them. Before each global route the global-route stage draws every feed and trunk net as fixed met3 wire of minimum width, one straight run from its westmost to its eastmost pin on the lowest free of six tracks: three in the gates' row and three in the row above, 0.68, 1.36 and 2.04 um above each row's foot, which clears the grid's met3 pads at the rails by 0.36 um. Each pin takes a via stack (mcon where the pin is on li1, via and via2) and a met2 stub to the track; a stub that crosses the rail to the row above slides along its pin, clear of the via stacks under the met4 stripes. The global router leaves fixed nets alone and the detailed router keeps their wires. The delay cells that balance the trees go into the row too, and the wires are drawn again after the global routes' balance, which must cut a trunk net to put one in. The grid's via stacks stay where they are: the tracks lie between them.

Three tracks were too few: each half of the trunk runs back over the feed from its split point to the nearer pair of gates, so four nets overlap west of the middle. The wire is of minimum width, since a drawn 0.7 mm stage has about 110 ohm at maximum RC and its wire adds under 10 ps. The stages' delay is now mostly that of their cells, and the routed delay per mm is within 5% of the estimate at 0.55 mm a stage (run r14c) and within 12% at 1.1 mm (r14g):

===========================  ===========  =========  ==========  ==========  ================  ========
stage (ss, maximum RC)       run          length     estimate    routed      routed per mm     edge
===========================  ===========  =========  ==========  ==========  ================  ========
pin cell                     r14c         0.55 mm    0.250 ns    0.245 ns    0.446 ns/mm       0.222 ns
feed, two inverters          r14c         0.54 mm    0.184 ns    0.181 ns    0.334 ns/mm       0.193 ns
feed, two inverters          r14c         0.56 mm    0.185 ns    0.194 ns    0.345 ns/mm       0.233 ns
root net, two inverters      r14c         1.14 mm    0.259 ns    0.269 ns    0.236 ns/mm       0.401 ns
pin cell                     r14g         0.91 mm    0.333 ns    0.332 ns    0.366 ns/mm       0.327 ns
feed, three inverters        r14g         0.93 mm    0.230 ns    0.252 ns    0.269 ns/mm       0.364 ns
feed, three inverters        r14g         0.95 mm    0.238 ns    0.266 ns    0.280 ns/mm       0.357 ns
root net, three inverters    r14g         1.16 mm    0.264 ns    0.282 ns    0.243 ns/mm       0.496 ns
trunk half, three inverters  r14g         0.59 mm    0.251 ns    0.262 ns    0.441 ns/mm       0.307 ns
trunk half, three inverters  r14g         0.99 mm    0.236 ns    0.246 ns    0.248 ns/mm       0.449 ns
===========================  ===========  =========  ==========  ==========  ================  ========

Routed by the router, the same stages had taken about 0.55 ns/mm (run r13). A stage's delay grows little with its length, so the stages became 1.1 mm of three inverters instead of 0.7 mm of two. The root net, which drives both halves and the merge region's stage, then reached 1.73 mm and 0.70 ns edges at ss (run r14e) and 1.16 mm and 0.496 ns with one more stage on each side of the root (r14g); the kept flow puts two more there.

Distributions
-------------

=================================================  =======  ======  =====  ================  ========
distribution and run                               core     core    slew   final setup,      overflow
                                                   insert.  skew    pins   hold (ns)         (tracks)
=================================================  =======  ======  =====  ================  ========
1. routed trunk, tree builder's leaves, r13        5.26     0.597   0      0.000, +0.065     170
2. drawn trunk 0.55 mm, tree builder, r14c         4.794    0.606   103    -0.139, +0.085    53
2. drawn trunk 1.1 mm, tree builder, r14f          4.709    0.615   11     +0.127, +0.086    398
2. as r14f, one more stage at the root, r14h       4.616    0.559   36     -0.260, +0.085    786
3. drawn trunk 0.55 mm, script's leaves, r14d      4.828    0.699   0      +0.121, +0.084    167
3. drawn trunk 1.1 mm, script's leaves, r14e       4.692    0.726   11     +0.044, +0.085    156
3. as r14e, leaves evened out, r14g                4.786    0.461   0      +0.073, +0.087    135
3. as r14g, two more stages at the root, r14i      5.026    0.452   19     +0.037, +0.085    172
3. as r14i, both modes in the flow, r14j           5.015    0.467   9      +0.119, +0.050    90
3. as r14g, five inverters at the root, r14k       4.768    0.448   103    -0.995, +0.026    110
3. first stages 150 um from the root, r14l         4.666    0.421   0      +0.092, +0.055    115
3. as r14l, scan enable free in both repairs and   4.739    0.485   25     -0.288, +0.085    204
   placement, tagger leaves delayed, r14o
3. as r14l, scan enable free in the slew repairs,  4.652    0.403   64     +0.091, +0.068    102
   tagger leaves delayed, r14p
3. as r14p, routed repair with the enable held,    4.712    0.463   16     +0.131, +0.067    102
   a last slew round with it free, r14r
4. four stages from the pin to every channel        3.787    0.354   0      +0.157, +0.082    67
   gate, script's leaves, r24 (run record C08)
=================================================  =======  ======  =====  ================  ========

Insertion and skew are in ns at ss; slew pins are those over 0.5 ns at ss in the flow's extraction (``make slew-nets``), and for r24 those over the flow's limit of 0.446 ns; setup and hold are the final stage's at ss and ff. Runs r14c and r14d are commit 7154c31 with each kind of leaves; r14e to r14k are trials toward commit aeb0780, one change at a time, and r14l is that commit. Runs r14j to r14r time the flow in both modes (below), and the slew pins of r14o to r14r are counted with the scan enable free.

The drawn trunk took about 0.5 ns off the insertion in either distribution. With the tree builder's leaves the routed repair did not close in two of three runs: in r14c every round was undone for the total slack it cost, which left 103 pins over the slew limit, mostly on hold buffers, and -0.139 ns at ss, and in r14h the global routes overflowed by 786 tracks and the final stage read -0.260 ns. The script's trees have the same depth everywhere, and two rounds of delay cells toward the latest leaf took the skew from 0.726 to 0.461 ns for 0.09 ns more insertion (r14g). The root's net then set the feed's limit: at 1.16 mm its far edge read 0.496 ns in the flow, which sign-off's extraction reads about 8% higher (run record C05); two more stages a side lengthened the path by 0.24 ns and pulled the merge region's own stage onto the root (r14i); five inverters at the root slowed the stage before it to a 0.445 ns edge and the routed repair then failed to close (r14k). With each half's first stage 150 um from the root, the root's net is 0.33 mm and no edge of the feed and trunk is over 0.46 ns (r14l). The flow keeps the third distribution at r14l.

Run r14l, stage by stage
------------------------

Arrivals of the rising clock edge at ss on the flow's maximum-RC extraction, without derates (``scripts/clock_stages.tcl`` and the clock report):

=================================================  ========  ====================================
stage                                              budget    run r14l, routed
=================================================  ========  ====================================
port, with the board's driver                      0.25 ns   0.243 ns
feed to the root: the pin's cell and three stages  1.00 ns   1.138 ns (root at 1.381 ns)
of three inverters, 2.7 mm
trunk half to the gates: four stages, 2.4 mm       0.85 ns   0.89 to 0.94 ns (gates' trunk arrival
                                                             2.267 to 2.324 ns)
delay cells that balance the trees                 0.20 ns   0.23 to 0.25 ns at the channels' gates,
                                                             0.63 ns at the merge region's gate
regional gate (sdlclkp_4)                          0.35 ns   0.43 to 0.45 ns
leaf tree, to the registers' mean                  1.20 ns   1.44 to 1.52 ns, four levels
insertion, latest register                         4.00 ns   4.666 ns
=================================================  ========  ====================================

Over the budget, the feed takes 0.14 ns more (its stages' edges of 0.33 to 0.37 ns, against the 0.25 ns that the budget's stage delays assume), the trunk 0.04 to 0.09 ns, the gates 0.08 to 0.10 ns and the leaf trees 0.24 to 0.32 ns with their fourth level; the merge region's deeper tree takes 0.4 ns more than the channels', which the delay cells in front of the channels' gates and the ungated taps balance. The latest register is 0.15 to 0.2 ns after its tree's mean. The leaves' own level table is ``reports/cts_leaf_trees.txt`` (run record C06 gives it at the tree and routed).

Lockup latches and the flow's modes
-----------------------------------

The scan stage now puts each lockup latch beside its launching flop, on that flop's tree, so that no leaf of a tree reaches across the die for one latch; the two clock pins over the slew limit in run r13 were such leaves, and ``make slew-nets`` finds no clock pin over the limit in any run of the third distribution from r14d on. The chains are not reordered here; that came after release 1.1 (run record X01, Chains after release 1.1), which also found that the legalizer had left some latches up to 102 um from their launching flops on r17. The latch's output now crosses to the receiving tree. Sign-off's functional mode times that crossing too: the scan flops' Liberty times SCD whatever scan_en holds, and a first build of run r14a, with the latches moved and the flow timing the functional mode with the scan enable held at 0, read -2.525 ns from ``scan_lockup_9_1`` to an APB flop's scan input at the tagger and APB clocks' common edge, 45 ns into a 50 ns frame. The one tagger-to-APB crossing therefore carries the bound of the block's other crossings, one core period with clock latency ignored and hold void; the constraints' exceptions grow from 19 to 21.

From the clock tree on, the flow loads both modes, each at the slow and fast corners, with the scan enable held as sign-off holds it, so that the shift paths get their hold repair in the shift mode. In run r14a, with the tree builder's leaves and the routed trunk of r13 and the crossing bounded, that flow left 64 pins over the slew limit, mostly on hold buffers on long scan hops, and -0.140 ns at ss, where its routed repair undid its later rounds. With the drawn trunk and the script's leaves it closed: +0.119 and +0.050 ns at ss and ff against +0.037 and +0.085 ns for the flow with the scan enable free (r14j against r14i), and r14l closed likewise. A trial of r14l's settings with the scan enable free (r14m) read -6.871 ns on its global routes in channel 0's mapping and ended at -2.291 ns.

The scan enable's nets
----------------------

Sign-off run r15 on r14l's layout ended in SIGNOFF FAIL on its electrical check alone: 956 pins over the slew limit at ss in each mode, the worst 2.473 ns at ``g_channel[6].u_channel.request_history[1]$_DFF_P_/SCE``, all on the scan enable's buffer tree; every other check passed, DRC and LVS of the drawn trunk among them (``r15_signoff_excerpt.txt``). With the enable held at 0, its nets are not timed, so neither the repairs nor the flow's slew check, which held it too, saw them: on r14l's layout the check with the enable free finds 1142 pins over the limit on 142 nets, the worst an inv_1 that setup repair had put on the tree. The repairs of slew and load at the global routes now run with the enable free in the functional mode, and the slew check frees it. Freed in the timing repairs as well, the flow closed worse (r14o, r14p): hold buffers on long scan hops were left over the limit, and the routed repair undid its rounds. With the routed repair as in r14l and one more routed round of slew repair with the enable free, 16 pins on three nets of the enable's tree in channel 1 stay over the limit (r14r): the routed repair put one of their buffers 240 um south of its loads, and the slew round kept 31 pins and undid its second round. Sign-off run r16 on r14r's layout found exactly those 16 pins at ss and 5 at tt and ff, and the 20 other checks that it ran before it was stopped passed. The ECO stage now ends with a mend of what the routed rounds leave over the limit: a buffer or inverter that drives such a net from another buffer or inverter takes the eighth size, and moves to the centre of its loads where it stands over 100 um from them and its own input gets no longer; only those cells are legalized, and their nets are routed again, in up to three rounds. On r14r's routed database two rounds left no pin over 0.49 ns at ss. Moving the loads of a flop, or upsizing them, had put that flop's output at 0.84 ns in a first version, so neither is done. The tagger tree's early leaves get delay cells again on the global routes, which took its skew from 0.521 to 0.35 to 0.46 ns.

Run r17, the whole sign-off
---------------------------

Commit 6ac22da holds r14r's flow with the mend. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r17 SIGNOFF_CORES=12`` from a clean clone of it, with an empty build folder and an empty home folder, took 81 minutes; the mend rebuilt r14r's layout and left no pin over 0.49 ns at ss after two rounds. Sign-off ended in SIGNOFF PASS with 28 checks passed, electrical, DRC and LVS among them (``r17_signoff_excerpt.txt``), and wrote its figures to ``runs/signoff.csv``. Right after it, ``signoff run signoff/limmat_cmb.toml --release`` on the same build folder (run r18) ended in SIGNOFF PASS with 29 checks passed, its record check matching r17's 17 figures (``r18_release_excerpt.txt``). Of the project's steps of r17, every one passed but the two clock reports, which miss the core insertion target, and the clock tree's report also misses the tagger skew (0.513 ns on placement parasitics, 0.461 ns routed).

The release commit 78ac7a6 ("Release 1.1") differs from commit 6ac22da in documents, run records, a note of the tools and the continuous integration's early sign-off. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r19 SIGNOFF_CORES=12 THREADS=8`` from a clean clone of it, with an empty build folder and an empty home folder (run r19), took 83 minutes. It rebuilt the same layout: the final DEF's MD5 sum is c0a5d7a88faea19b2e6ef333bcbc2fa9, as in r17. Sign-off ended in SIGNOFF PASS with 28 checks passed (``r19_signoff_excerpt.txt``), and its 15 recorded figures equal r17's, so ``runs/signoff.csv`` was left unchanged. Of the project's steps, every one passed but the two clock reports, with the figures of r17 (core insertion 4.712 ns). The release bars were not run again on r19's build folder; run r18 applied them to the same layout.

=====================================  =================================  ==================================
figure                                 run r13                            run r17
=====================================  =================================  ==================================
sign-off verdict                       SIGNOFF OPEN (electrical, 2 pins)  SIGNOFF PASS
setup at ss, tt, ff (functional)       0.000, +1.172, +2.367 ns           +0.191, +2.687, +3.341 ns
hold at ss, tt, ff (functional)        +0.455, +0.170, +0.073 ns          +0.351, +0.177, +0.076 ns
least hold in shift                    met                                +0.043 ns at ff
clock-pin slew at tt                   108.5 ps                           136.2 ps
core clock insertion, skew at ss       5.26, 0.597 ns                     4.712, 0.463 ns
tagger clock insertion, skew at ss     2.71, 0.281 ns                     2.745, 0.461 ns
feed and trunk to the gates at ss      2.72 to 2.77 ns                    2.27 to 2.33 ns
global route overflow                  170 tracks                         102 tracks
power at tt (sign-off's workload)      328.0 mW                           335.9 mW
timing exceptions, endpoints           19, 15,252                         21, 15,254
=====================================  =================================  ==================================

What failed or went unchecked
-----------------------------

The core insertion misses 4.0 ns in all three distributions, by 0.67 ns at best (r14l), and stays in the pending list. The tagger clock's skew, built by the tree builder as before, was 0.521 ns in r14l against 0.5 ns, where it was 0.281 ns in r13; its early leaves were channel 1's flop FIFO and its late ones channel 6's, and r14r's is 0.461 ns. The trunk's drawn wires are priced at the global routes as the estimate prices them, since the global router leaves fixed nets without a route. The trials were judged by the flow's own checks; sign-off ran on r14l (run r15), on r14r (run r16, stopped) and on commit 6ac22da (run r17). The insertion that the clock trees give depends on their balance cells and the routed repair from run to run: the trials of the same distribution range over 0.4 ns.

After release 1.1
-----------------

The chains were stitched anew after release 1.1 (run record X01, Chains after release 1.1), with the clock distribution unchanged. The clock report on the layouts that followed, at ss on maximum RC:

=================================  ==============  ==============  ==============
figure                             run r17         run r20         run r22
=================================  ==============  ==============  ==============
core insertion, latest register    4.712 ns        4.386 ns        4.435 ns
core skew                          0.463 ns        0.405 ns        0.469 ns
channel gates' clock               2.33 to 2.57    2.27 to 2.33    2.28 to 2.32
                                   ns              ns              ns
merge gate's clock                 2.023 ns        1.901 ns        1.900 ns
tagger insertion, skew             2.745, 0.461    2.628, 0.226    3.096, 0.491
                                   ns              ns              ns
least gate enable slack            0.776 ns        0.781 ns        0.757 ns
=================================  ==============  ==============  ==============

On r17 the balance cells held seven of the nine gates' clocks about 0.2 ns back to match channel 1's deeper trees; on r20 and r22 the trees came out even without that delay, and the insertion 0.28 to 0.33 ns lower. From a channel gate to its registers' mean the leaf trees take 1.85 to 1.88 ns on r20 and r22, and took 1.88 to 1.94 ns on r17 save channel 1's 2.13 ns. The core insertion still misses 4.0 ns, by 0.435 ns on r22, and stays in the pending list. The tagger tree, built by the tree builder as before, moved from 2.745 to 3.096 ns with its skew at 0.491 ns against 0.5 ns; both are within their limits.

The fourth distribution, with four stages from the pin to every channel gate and no stage boundary at a branch, took the core insertion to 3.787 ns on run r24, within the 4.0 ns limit (run record C08).
