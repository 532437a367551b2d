C08: the core clock on a four-stage trunk
==========================================

The three distributions of run record C07 reach the channel gates in eight stages: the pin's cell, three feed stages to the root and four stages down each half, with a stage boundary at every branch of the one-dimensional balanced tree. Their stage table shows a stage's delay barely growing with its length, so the feed and trunk brought the gates' clock to 2.28 to 2.32 ns on run r22, and the core insertion missed 4.0 ns by 0.435 ns. The fourth distribution keeps the leaf trees of the clock stage's script and changes only the feed and trunk: four stages from the pin to every channel gate, each as long as the slew limit allows (specification, Core clock), with the gates tapped off the line stages' wires.

Every trial below is a full flow at eight threads or fewer from the stitched placement on the commit named or, for a trial, on the flow of the time; figures are the clock report's on the final database (ss, maximum RC, no derates), ``make trunk-stages`` and ``make flow-check``.

Sizing by the slew limit
------------------------

The timer computes the edge at a net's loads as if each parallel driver drove the whole net, so a stage's edge follows its net's capacitance whatever the number of copies, while the copies shorten its delay. On run r22's ``clock_feed_1_out`` (three clkinv_16, 0.336 pF) it gives 0.118 ns at the driver pins and 0.367 ns at the loads, the table value of one clkinv_16 at the whole load. Each net is therefore held near 0.35 pF, about 0.40 ns at ss, below the 0.446 ns that the flow's slew checks now allow (below).

``make trunk-budget`` times the planned stages before any layout: a netlist of the feed and trunk with each drawn wire as a distributed line, timed at ss, tt and ff on the Liberty tables. The first budget took 0.16 fF/um from run r22's extraction without the coupling between trunk nets; trial t1 read 0.175 to 0.215 fF/um on its routed trunk, stubs and via stacks included, and the budget now takes 0.19, 0.17 and 0.15 fF/um at maximum, nominal and minimum RC (design review T2).

Trials
------

==================================================  =======  ======  ===============  ================  =====  ========
trial                                               core     core    tagger insert.,  final setup,      slew   overflow
                                                    insert.  skew    skew             hold (ns)         pins   (tracks)
==================================================  =======  ======  ===============  ================  =====  ========
r22, distribution 3 (run record C07)                4.435    0.469   3.096, 0.491     +0.122, +0.081    0      81
t1: feed stage at 1.55 mm, halves' stages in        3.751    0.359   3.104, 0.514     +0.047, +0.082    3      165
pairs, first budget
t2: t1 with tree cells held to the nearest point    3.667    0.366   2.874, 0.307     +0.187, +0.082    4      80
of their loads' fence
t3: feed stage at 1.42 mm, halves' stages single,   3.787    0.354   2.535, 0.246     +0.214, +0.082    0      67
tree cells between root and leaves in the fence
where they stand, tagger skew aim
t4 (run r24): t3 with the routed repair without     3.787    0.354   2.535, 0.247     +0.157, +0.082    0      67
fences
==================================================  =======  ======  ===============  ================  =====  ========

Slew pins are those over the flow's slew limit at ss in the routed repair's last report (0.45 ns for t1 and t2, 0.446 ns for t3). In t1 they were the tagger tree's long net of run r22 (below), and t1's global routes read -0.012 ns of setup. In t2 the cells above the tagger's leaves stood in the fence of their loads at the point nearest to where they were asked for, which took the tagger root's net to 2 mm and 0.65 ns. Trial t3 is commit 13c98a1, whose layout run r23 rebuilt from a clean clone of commit 06c1216 bit for bit (final DEF MD5 a3180f28a5fd7a0d8f8a2386cde49ff9). The kept flow, commit b8ca20f, adds the routed repair without fences (run record X02); its whole sign-off run r24 from a clean clone rebuilt trial t4, t3's routed database under that repair, bit for bit (final DEF MD5 1e4a5f4296392df69fea25538fcc3353). The clock trees and the trunk are those of t3.

Budget against the routed trunk
-------------------------------

``make trunk-stages`` on run r24's layout (each cell budget / routed; loads in pF, delays and edges in ns):

=======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
net                      load, ss     delay, ss    edge, ss     delay, tt    edge, tt     delay, ff    edge, ff
=======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
pin cell                 0.351/0.334  0.467/0.455  0.403/0.383  0.256/0.250  0.239/0.230  0.169/0.165  0.169/0.162
feed stage (root net)    0.345/0.367  0.346/0.346  0.398/0.416  0.209/0.211  0.244/0.257  0.144/0.144  0.174/0.181
west half's stage        0.288/0.318  0.429/0.460  0.323/0.354  0.235/0.255  0.204/0.225  0.152/0.162  0.148/0.161
west line stage          0.313/0.304  0.260/0.262  0.362/0.353  0.158/0.160  0.214/0.213  0.109/0.109  0.148/0.148
east half's stage        0.287/0.293  0.429/0.440  0.322/0.328  0.235/0.242  0.204/0.208  0.152/0.154  0.148/0.150
east line stage          0.315/0.274  0.261/0.244  0.365/0.319  0.159/0.148  0.215/0.191  0.110/0.102  0.149/0.135
channel gates' clock                  1.687 to     1.685 to     0.965 to     0.969 to     0.653 to     0.653 to
                                      1.741        1.764        1.002        1.022        0.679        0.687
merge gate's clock                    1.050        1.368        0.608        0.773        0.417        0.511
=======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Every routed stage is within 0.03 ns of its budget and every load within 11%. The merge gate's clock is 0.32 ns later than planned at ss: the tree balance on placement parasitics put a delay cell in front of it, which left the merge region within the tolerance of the latest tree and so stayed. The routed edges reach 0.416 ns at most, on the root net.

The clock report on run r24 against r22:

=================================  ==============  ==============
figure                             run r22         run r24
=================================  ==============  ==============
core insertion, latest register    4.435 ns        3.787 ns
core skew                          0.469 ns        0.354 ns
channel gates' clock               2.28 to 2.32    1.69 to 1.76
                                   ns              ns
merge gate's clock                 1.900 ns        1.368 ns
gate and leaf tree to the latest   1.98 to 2.11    1.96 to 2.04
register, channels                 ns              ns
tagger insertion, skew             3.096, 0.491    2.535, 0.247
                                   ns              ns
least gate enable slack            0.757 ns        0.804 ns
leaf delay cells of the balance    983             893
=================================  ==============  ==============

The plan's insertion of 3.85 ns came out at 3.787 ns: the channel gates' clock as budgeted within 0.03 ns, and the gates and leaf trees up to 0.07 ns faster than on r22, where the plan had taken r22's slowest region for all.

The tagger tree
---------------

On run r22 sign-off read three pins of one tagger-tree net at up to 0.5135 ns (design review C17). The clock stage moves each tree-builder cell between the root and the leaves halfway toward its loads, and it joined the fence that most of its loads were in. Level 1 and level 3 cells of the tagger tree, asked for between the tagger fences, thus joined channel 3's south fence, and the legalizer took them to its east edge, up to 1.05 mm away; the log read "max displacement 1046.2 u" after the copies, and the net of clkbuf_2_1_0_tag_clk then spanned 1.5 mm at 0.37 pF. Such a cell now joins the fence where it stands (a leaf driver still joins its registers' fence), and the most a tree cell drives after the copies fell from 0.370 to 0.282 pF. Holding the cells at the nearest point of their loads' fence instead (trial t2) lengthened the root's net. On the global routes the tagger's leaves are delayed toward 0.35 ns below the latest leaf (31 delay cells on r24), and the tagger skew is 0.247 ns routed, against 0.491 ns on r22.

The flow's slew checks
----------------------

``make correlation`` now compares every edge of 0.4 ns or more at ss on both extractions. On release 1.1's layout (run r18's folder) sign-off's extraction read up to 1.106 times the flow's (``rebuffer250154/A``, 0.426 against 0.471 ns) and the median pin 0.954 times; on r22 the tagger net read 1.093 times. The flow takes a ratio of 1.12 (``final(signoff_slew_ratio)``): the routed repair, its last report, ``make slew-nets`` and ``make flow-check`` hold edges to 0.446 ns, and the correlation fails when the measured ratio exceeds the setting. Each check was seen to fail on a bad input:

- ``make flow-check``'s slew item on r22's database: "fail routed_slew: 9 pins over 0.450 ns, worst 0.470 ns" (the report rounds the limit to 0.45 ns);
- ``make slew-nets`` on r22's database: "slew nets: 6 pins over 0.455 ns at the slow corner, on 3 nets", the tagger net among them, at the ratio of 1.10 then set;
- ``make correlation`` on run r18's folder at a ratio of 1.10: "the flow's slew ratio 1.10 is below the measured 1.106";
- ``make trunk-stages`` on trial t1 against a budget that planned a net the layout lacked: "the layout has no net clock_trunk_merge_1_out".

Sign-off
--------

Run r24, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r24 SIGNOFF_CORES=12 THREADS=8`` from a clean clone of commit b8ca20f with an empty build folder and an empty home folder, took 1:20:04 and ended in SIGNOFF PASS with 28 checks passed (``r24_signoff_excerpt.txt``): setup +0.218, +3.017 and +3.383 ns and hold +0.478, +0.178 and +0.078 ns at ss, tt and ff, every electrical item met (worst edge 0.474 ns at ss), clock-pin slew 132.9 ps at tt, DRC and LVS clean with the drawn trunk. Of the project's steps every one passed but the correlation: on sign-off's extraction the core insertion is 3.853 ns, the core skew 0.397 ns and the tagger skew 0.248 ns, but one buffer output, ``load_slew325519/X``, read 1.131 times the flow's figure (0.474 against 0.419 ns), above the flow's ratio of 1.12. That item stands in the pending list; the correlation passes an item listed there, and fails without the row (checked on r24's reports).

The release commit 0b95cae ("Release 1.2") differs from commit b8ca20f in documents, records, the pending list, the correlation and the continuous integration's fold check. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r25 SIGNOFF_CORES=12 THREADS=8`` from a clean clone of it, with an empty build folder and an empty home folder (run r25, 1:20:37), rebuilt r24's layout bit for bit and ended in SIGNOFF PASS with 28 checks passed and r24's 15 recorded figures; every project step passed, the correlation passing its listed slew ratio (``r25_signoff_excerpt.txt``). ``signoff run signoff/limmat_cmb.toml --release`` on r25's build folder (run r26, 52 minutes) ended in SIGNOFF PASS with 29 checks passed, its record check matching r25's 17 figures (``r26_release_excerpt.txt``). ``make views-faults`` on r24's views caught each of its 26 wrong copies.

What failed or went unchecked
-----------------------------

The budget's first capacitance was 16% low, which the review and trial t1 found before the kept build; the budget does not model the delay cells that the balance puts in front of the gates, so the merge gate's clock is outside it. The budget and ``make trunk-stages`` use the timer's own model of parallel drivers, which is pessimistic for the edge. The global routes still overflow by 67 tracks, which the router clears; it stays in the pending list, as does the slew ratio above. Run r23, on t3's layout, was stopped before its DRC ended, once the routed repair changed.
