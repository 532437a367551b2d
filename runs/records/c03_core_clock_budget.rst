C03: the core clock against its budget
======================================

Run r06 read 6.61 ns of core insertion at ss in sign-off's own clock arrivals, against the limit of 4.0 ns, and 0.84 ns of skew against 0.6 ns. Its feed took the clock from the pin to the middle in 1.86 ns, 0.7 ns/mm; the trunk's halves took another 1.3 ns; delay cells then put up to 1.3 ns more in front of the earlier trees; and the leaf trees took 1.4 to 3.4 ns below their gates. Every figure below is at ss on the flow's maximum-RC extraction, without the variation derates (run record C02), except where it names sign-off.

Causes found
------------

1. The router had laid the feed's and trunk's long runs on met1, at about 1.7 ohm/um at maximum RC, although global routing had put them on met3. On r06 the wire alone took 0.16 to 0.22 ns a stage (feed_0 to feed_1: 0.164 ns in sign-off's timing).
2. The tree builder's cells join no fence, so the legalizer had put them in the channels outside the fences, some 1.1 mm from their loads, and the clock stage had added 2,004 buffers beside registers whose leaf driver stood over 25 um away. That was one more level, 0.3 to 0.6 ns, on most paths, and a net of 0.58 pF with 0.57 ns of slew in the merge region's tree.
3. A single clkinv_16 stage takes about 0.43 ns/mm by the slow corner's tables, whatever its length from 0.8 to 2 mm, since its own delay grows with the wire it drives; two in parallel take about 0.29 ns/mm at 1.0 to 1.4 mm a stage.
4. The tree builder aimed at the SDC's 0.5 ns slew, and its stages with slow edges took 0.4 to 0.9 ns.
5. The balancing delay cells bring every tree to the latest mean, so the slowest tree sets the insertion of all.

Attempts
--------

Each attempt is a full flow from the floorplan at commit state named. The trunk designs before these are in run record C01.

====  ===========================================================  =========  =====  ========  ============
run   distribution                                                 insertion  skew   overflow  setup (flow)
====  ===========================================================  =========  =====  ========  ============
r06   single clkinv_16 stages up to 1.2 mm, trunk routed where      6.77       0.83   441       0.000
      the router chose (met1), tree cells in the channels,
      buffers beside registers (sign-off: 6.61 and 0.82)
r07a  every clock net above the registers held to met3 and met4,   (stopped)  -      20,172    -
      wire values fitted to maximum RC
r07b  trunk alone held to met3 and met4 and routed first; every    6.45       1.58   227       -1.79
      tree cell moved to the centre of its loads and into their
      fence, no added leaf buffers
r07c  r07b with the fitted wire values                             -          -      555       -1.67
r07d  r07b, with each tree's first cell left where the builder     6.13       0.94   169       -0.18
      put it
r07e  r07d with paired trunk stages                                5.91       0.93   160       -0.17
r07f  paired stages up to 1.4 mm, no extra stage at the root,      6.26       1.18   166       0.000
      a single cell at the pin
r07g  r07f with the leaf trees aiming at 0.3 ns edges              5.69       0.83   150       0.000
r07h  r07g with each tree's first cell beside its gate or tap      5.43       0.81   128       0.000
r07j  r07h with the leaf trees aiming at 0.25 ns edges             5.63       0.60   177       0.000
r07o  the tree builder placing its cells inside the fences, which  5.99       1.24   216       -0.002
      admit other cells while it builds; stages to 1.0 mm
r07u  r07j with every driver over 0.35 pF of estimated load        5.88       1.40   120       0.000
      copied and its loads shared out
r08b  r07o with one stage more a side and three cells at the root  6.61       1.20   201       -0.112
====  ===========================================================  =========  =====  ========  ============

In r07b the tagger tree's first cell had moved to the centre of its loads, 2 mm from the tagger clock's pin, and the tagger insertion rose to 6.29 ns; r07d keeps the first cells, and the tagger tree comes to 2.95 ns and 0.50 ns of skew. The fitted wire values (r07c) made placement and repair buffer more and overflowed the global routes more, so the flow keeps the platform's values for its estimates and extracts with the kit's rules by corner; the estimates read the routed feed and trunk 30% fast (the budget table below). Runs r07i and r07k, the same as r07j and r07h with a balance tolerance of 0.04 ns in place of 0.08, gave the same figures to the picosecond, since no delay cell is shorter than 0.16 ns.

Budget and result, run r07j
---------------------------

================================================  ========  ===================  ===================
stage                                             budget    at the clock tree    routed
================================================  ========  ===================  ===================
port, with the board's driver                     0.25 ns   0.25 ns              0.25 ns
feed to the root, 2.7 mm                          1.00 ns   1.14 ns              1.54 ns
trunk half to the farthest gate, 2.4 mm           0.85 ns   0.84 ns              1.10 ns
balancing delay cells                             0.20 ns   0.4 to 1.0 ns        0.4 to 1.2 ns
regional gate                                     0.35 ns   0.32 to 0.45 ns      0.31 to 0.45 ns
leaf tree                                         1.20 ns   1.6 to 2.2 ns        1.5 to 2.2 ns
latest register                                   4.00 ns   4.83 ns              5.63 ns
================================================  ========  ===================  ===================

Routed, the feed's stages take 0.37 ns (the pin's single cell), 0.52 ns and 0.65 ns (the root's pair, which drives both halves and the merge branch, 0.65 pF), and the trunk's 0.46, 0.39 and 0.26 ns. The leaf trees of the channels have four or five levels below the gate and the merge region's six. The latest natural tree, before any delay cell, is channel 2's or the merge region's at 5.1 ns; the earliest, the merge region's tap, is 3.5 ns.

Sign-off on three of them
-------------------------

The sign-off checks slack, electrical and clocks were run alone on the layouts of r07j, of r07o's distribution built again from commit a7d2dbe (run r08, the same figures as r07o) and of r08b:

=====  ===========================================  =====================================================  ===========================
run    slack                                        electrical (pins over 0.5 ns)                          clocks
=====  ===========================================  =====================================================  ===========================
r07j   every item met                               977 at ss, worst 0.745 ns, none at tt                  every item met
r08    every item met                               84 at ss, worst 0.819 ns (the root's loads), 4 at tt   clock-pin slew at tt 215 ps
                                                                                                           (limit 150), core port skew
                                                                                                           0.587 ns (limit 0.5)
r08b   every item met                               104 at ss, worst 0.731 ns, none at tt                  not run
=====  ===========================================  =====================================================  ===========================

In r07j the slew misses are at the inputs of the leaf drivers, which the clock stage moves to the centre of their registers, so that the cells driving them drive wider nets than the tree builder planned (552 pins in the merge region's tree, 325 in the tagger's, 90 in the channels'); the feed's and trunk's inputs at 1.4 mm a stage reach 0.71 ns. Copying the overloaded drivers (r07u) overloaded the levels above them. Placed by the tree builder inside the fences (r07o, r08, r08b), the trees meet the slew limit on all but the merge region's upper levels and the root's loads, but their leaves are slower at typical, and the merge region's tree spreads 1.2 ns.

Result
------

The flow keeps r07j's distribution: 5.63 ns of insertion (limit 4.0 ns) and 0.601 ns of skew (limit 0.6 ns) at ss on maximum RC, and in sign-off every slack and clock item met, with 977 pins over the slew limit at ss. The insertion, the skew and the slew stay in the pending list with this record. What limits the insertion is, stage by stage, the feed and trunk at 0.5 ns/mm routed where the tables promise 0.29, leaf trees of four to six levels where the budget allows four of 0.3 ns, and the balancing cells that wait for the deepest tree. The next steps that the figures point to are leaf trees built by the project's own script with a fixed depth, the sites of their drivers kept free in the fences, and the drivers sized for the nets that moving their loads makes; none of these was tried.

The release runs r09 to r11 rebuilt r07j's layout to the same final DEF and the same figures (run record R10). On it, ``make slew-nets`` groups the pins over the slew limit by the net that feeds them, on the flow's maximum-RC extraction: 952 pins (sign-off counts 977) on 32 nets. Twenty-nine are leaf-level nets of the tree builder, each driven by one clkinv_16, the largest clock inverter, over 16 to 44 leaf drivers spread through their region (merge region 552 pins, tagger 308, channels 80); the other three are the feed's stage outputs (10 pins), whose loads are the next paired stage and the trunk's first stages 1.4 mm away. A larger driver is not in the library, so each of these nets would need its loads split between two drivers, which is what r07u tried before routing.
