C01: core clock insertion along the trunk
=========================================

The core clock's feed and trunk are built by the clock stage's own script, and the tree builder makes only the leaf trees below the nine regional gates and their taps. The specification budgets 3.4 ns of insertion at ss_100C_1v60 (0.3 ns port and root, 1.9 ns for 5.0 mm of feed and trunk at 0.38 ns/mm, 0.3 ns gate, 0.9 ns leaf tree) against the limit of 4.0 ns. Four trunks were built on the same stitched placement and timed with placement parasitics; the last two were also routed and extracted.

=====================================================  ==============  =================  ==============
trunk                                                  clock at gates  largest insertion  core skew
=====================================================  ==============  =================  ==============
clkbuf_16 every 400 um                                 5.7 ns          8.7 ns             not balanced
clkbuf_16 every 1,300 to 1,400 um                      4.0 to 4.25 ns  not measured       not balanced
clkinv_16 in pairs every 680 to 1,200 um, merge gate   2.9 to 3.3 ns   5.44 ns            0.26 ns
on a matched branch (commit 1a104f3)                                   5.90 ns routed     0.49 ns routed
clkinv_16 as above, merge gate at the root, delay      2.7 to 3.3 ns   5.14 ns            0.32 ns
cells to a fixed target                                                5.42 ns routed     0.56 ns routed
the same, with the scan chains of run r03              3.2 to 4.0 ns   5.67 ns            0.20 ns
                                                                       6.03 ns routed     0.40 ns routed
=====================================================  ==============  =================  ==============

A clkbuf_16 at the slow corner takes about 0.27 ns with no load and about 1 ns more per pF; 900 um of clock wire is about 0.18 pF, so a buffered line costs 0.55 to 0.6 ns/mm. The inverter, a single stage, takes 0.26 ns for 680 um, which is the 0.38 ns/mm of the plan, and the inverters stand in pairs so that every gate sees the clock in phase. The root, which drives both halves and the merge branch, takes 0.47 ns.

The rest of the miss is in the gate and the leaf trees. A channel's gated registers lie in both bands, up to 900 um from its gate on the trunk, and the tree builder needs four levels and 1.4 to 1.7 ns to reach them; the merge region's 8,847 registers need five levels and 1.9 to 2.1 ns. The gate itself takes 0.35 to 0.4 ns. The merge region's gate therefore takes the clock at the root, and every other tree is delayed by cells at its root to the merge region's mean arrival, which keeps the skew within its limit.

The core clock insertion stays a miss of about 2 ns on the routed layout of run r03, listed in the pending items with its figure. Meeting it would need the feed shortened (a clock pin nearer the middle), or the leaf trees split, for example a second gate per channel for the south band, which the plan does not have.
