X01: shift timing of the scan chain hops between clock trees
============================================================

In shift mode one 40 ns tester clock drives ``core_clk``, ``tag_clk`` and ``apb_pclk``, and each port carries a scan clock of its own (``scan_core_clk``, ``scan_tag_clk``, ``scan_apb_clk``) with the same period and edges. Each of the ten chains begins and ends on core flops and passes through the tagger tree, and chain 9 also through the APB tree. Where a chain passes from one tree to another, the stitcher puts in a ``sky130_fd_sc_hd__dlxtn`` lockup latch on the launching flop's clock. The latch is transparent while that clock is low, so a bit launched at a rising edge reaches the other tree only after the falling edge. Run r06 has 21 such hops, each with its latch.

Cause
-----

The shift constraints removed hold clock to clock from the core tree to the tagger and APB trees and back. The stretch from each lockup latch into the other tree then had no hold check, and 20 of the 21 hops were untimed there (the tagger to APB hop was the only one left timed). A latch missing from a hop or put on the capturing tree would not have shown in sign-off.

Fix
---

The four exceptions are removed in commit 3357206. The clock definitions were already one tester clock in phase and are unchanged. With the exceptions gone, the shift mode of r06 shows hold misses at the D inputs of core flops fed from the other trees, which the core tree's 3 to 5 ns of extra insertion explains:

::

    cross slow scan_tag_clk -> scan_core_clk min: 466 ends, worst -2.641531, pins D 457 SCD 9
    cross slow scan_apb_clk -> scan_core_clk min: 39 ends, worst -4.240528, pins D 38 SCD 1
    cross fast scan_tag_clk -> scan_core_clk min: 466 ends, worst -1.187292, pins D 457 SCD 9
    cross fast scan_apb_clk -> scan_core_clk min: 39 ends, worst -1.822410, pins D 38 SCD 1

These 495 endpoints are the receivers of the functional crossings: the synchronisers' first stages, the mapping registers behind the flop FIFO and the register bus's first stage behind the APB hold registers. No scan flop samples its D input while ``scan_en`` holds SCE at 1, so one exception stays, hold from ``scan_tag_clk`` and ``scan_apb_clk`` to the D inputs of those receivers, selected by name. SCD, DE and every setup check stay timed, and the hops all enter at SCD. The hop check below fails if any scan enable is not held at 1, which the exception depends on.

A first form of the exception named every D input of the core flops (17,040 pins). It gave the same slacks, but sign-off's shift sessions then took about 17 minutes each against about 2 minutes for the functional mode, and its whole slack check 1,293 s against 334 s with the receivers named.

The stitcher needed no change, because every latch is on its launching tree.

Check
-----

``make scan-hops`` (``mk/scan.mk``, ``scripts/scan_hops.tcl``) loads the routed database ``SCAN_HOPS_DB`` and reads ``SCAN_HOPS_SDC`` (default ``constraints/shift.sdc``) with its own case analysis. It then follows every chain from ``scan_in`` to ``scan_out`` through buffers and inverters. It runs once at ss_100C_1v60 with ``SCAN_HOPS_SLOW_SPEF`` and once, in a separate session, at ff_n40C_1v95 with ``SCAN_HOPS_FAST_SPEF``. For each hop it reports the setup and hold slack of the stretch into the latch and of the stretch from the latch into the other tree, and ``scripts/scan_hops_table.py`` joins both corners into ``scan_hops.txt``. The target fails on any of these:

- a negative or untimed slack
- a broken chain, or a scan flop or latch on no chain
- a chain net without parasitics
- a scan enable not held at 1
- scan clocks that differ in period or edges

The run on r06 took 7 s:

::

    make scan-hops THREADS=4 SCAN_HOPS_DB=/var/cache/limmat_cmb/r06/final.odb \
      SCAN_HOPS_SLOW_SPEF=/var/cache/limmat_cmb/r06/signoff/parasitics/ss_100C_1v60.spef \
      SCAN_HOPS_FAST_SPEF=/var/cache/limmat_cmb/r06/signoff/parasitics/ff_n40C_1v95.spef

    scan hops (slow, sky130_fd_sc_hd__ss_100C_1v60): 10 chains, 24404 scan flops, 21 lockup latches, 21 hops, 0 failing
    scan hops (fast, sky130_fd_sc_hd__ff_n40C_1v95): 10 chains, 24404 scan flops, 21 lockup latches, 21 hops, 0 failing
    scan-hops: every hop meets setup and hold at both corners

Results on r06
--------------

Slacks are in ns, with sign-off's max-RC extraction at ss and min-RC at ff. The hold columns give the worse of the two stretches, which is always the stretch into the latch on the launching tree. The two columns headed "across" give the hold from the latch into the other tree, which is what the latch buys.

=====  ==============  ========================  ========  ========  =======  =======  =========  =========
chain  hop             lockup latch (tree)       setup ss  setup ff  hold ss  hold ff  across ss  across ff
=====  ==============  ========================  ========  ========  =======  =======  =========  =========
0      core to tagger  scan_lockup_0_0 (core)    15.274    18.055    2.580    0.807    23.260     21.201
0      tagger to core  scan_lockup_0_1 (tagger)  17.618    19.082    1.746    0.534    17.367     18.842
1      core to tagger  scan_lockup_1_0 (core)    15.156    17.994    2.402    0.777    23.355     21.253
1      tagger to core  scan_lockup_1_1 (tagger)  16.294    18.540    2.797    0.879    17.341     18.821
2      core to tagger  scan_lockup_2_0 (core)    15.352    18.207    3.442    1.136    22.892     20.989
2      tagger to core  scan_lockup_2_1 (tagger)  16.421    18.599    2.857    0.905    17.566     18.988
3      core to tagger  scan_lockup_3_0 (core)    15.322    18.073    2.630    0.816    23.181     21.175
3      tagger to core  scan_lockup_3_1 (tagger)  16.752    18.712    2.462    0.790    17.441     18.992
4      core to tagger  scan_lockup_4_0 (core)    15.621    18.276    2.954    1.044    22.973     21.011
4      tagger to core  scan_lockup_4_1 (tagger)  17.520    18.983    1.482    0.444    17.662     19.059
5      core to tagger  scan_lockup_5_0 (core)    15.380    18.139    1.505    0.433    22.918     21.097
5      tagger to core  scan_lockup_5_1 (tagger)  17.218    18.867    2.070    0.637    17.510     18.946
6      core to tagger  scan_lockup_6_0 (core)    15.181    18.068    2.258    0.717    23.343     21.195
6      tagger to core  scan_lockup_6_1 (tagger)  15.903    18.482    2.965    0.954    17.590     18.978
7      core to tagger  scan_lockup_7_0 (core)    15.113    18.002    2.107    0.670    23.448     21.263
7      tagger to core  scan_lockup_7_1 (tagger)  17.238    18.880    2.044    0.630    17.553     18.926
8      core to tagger  scan_lockup_8_0 (core)    15.123    18.038    2.605    0.864    23.410     21.220
8      tagger to core  scan_lockup_8_1 (tagger)  16.700    18.784    2.633    0.790    17.333     18.863
9      core to tagger  scan_lockup_9_0 (core)    15.050    17.959    3.333    1.194    23.435     21.285
9      tagger to APB   scan_lockup_9_1 (tagger)  14.185    17.626    4.721    1.709    22.506     20.897
9      APB to core     scan_lockup_9_2 (APB)     15.805    18.360    3.512    1.148    15.890     18.239
=====  ==============  ========================  ========  ========  =======  =======  =========  =========

==============================================  ============================  ============================
figure (r06)                                    before (commit 5e04e0f)       after (commit 3357206)
==============================================  ============================  ============================
hops with hold timed into the other tree        1 of 21                       21 of 21
least hold from a latch into the other tree     22.506 / 20.897 ns (one hop)  15.890 / 18.239 ns
(ss / ff)
least hold into a latch (ss / ff)               1.482 / 0.433 ns              1.482 / 0.433 ns
least hop setup (ss / ff)                       14.185 / 17.626 ns            14.185 / 17.626 ns
sign-off shift hold (ss / tt / ff)              +0.201 / +0.065 / +0.008 ns   +0.201 / +0.065 / +0.008 ns
sign-off shift setup (ss / tt / ff)             +14.185 / +16.600 / +17.627   +14.185 / +16.600 / +17.627
shift hold exceptions between the trees         4, clock to clock             1, to 872 receiver D inputs
==============================================  ============================  ============================

The sign-off figures before are those of run record R06. After, they are from ``signoff run signoff/limmat_cmb.toml --only slack`` on the r06 DEF, GDS and synthesis netlist, which passed 35 of 36 items. The one miss is the functional setup at ss already listed as pending (-0.067 ns, channel 3's deskew read pointer). Every shift-mode item passed:

::

    setup/shift/ss_100C_1v60 pass 14.185 ns (at least 0), g_channel[7].u_channel.u_fifo.memory[12][36]$_DFFE_PP_/Q to scan_lockup_9_1/D
    hold/shift/ss_100C_1v60 pass 0.20092 ns (at least 0), dec_ready to u_merge.u_output.transfer_seen$_SDFF_PP0_/D
    hold/shift/ff_n40C_1v95 pass 0.007629 ns (at least 0), u_tagger_time.marker_tag[4]$_DFF_P_/Q to u_tagger_time.marker_tag[3]$_DFF_P_/SCD

The hops add no path that is worse than those already timed.

Faults put in
-------------

The target was run on four bad inputs, and each run failed with exit status 2.

==========================================================  ================================================================
input                                                       result
==========================================================  ================================================================
shift constraints of commit 5e04e0f                         20 hops untimed for hold at both corners
a copy with ``set_disable_timing`` on ``scan_lockup_4_1``   the stretch from that latch untimed for setup and hold at both
                                                            corners
a copy of the r06 database with ``scan_lockup_4_1``         chain 4's tagger to core hop found without a latch, hold
removed and its loads moved to its D net                    -1.152 ns at ss and -0.577 ns at ff, and the changed net
                                                            reported without parasitics
a copy with ``scan_tag_clk`` at ``-waveform {5 25}``        the scan clocks reported as differing in edges
==========================================================  ================================================================

The bypassed hop's capture pin lies on a net whose extraction lacks it, so its -1.152 ns is an estimate. The check reports that as a fault of its own.

Not checked
-----------

The check times shift only. The capture cycle, with ``scan_en`` low and the trees asynchronous, belongs to the functional mode. The flow was not rerun, because the stitcher needed no change, and the whole sign-off was not run. The lockup latch's tree is taken to be the clock that reaches its enable pin, not read from the net names of the tree. The exception's receivers are found by instance name, so a new crossing into the core will show in shift as a hold miss until its receiver is named.

Chains after release 1.1
------------------------

Release 1.1 cut each tree's serpentine into ten pieces and ran chain k through half of core piece k, the tagger's piece k (and for chain 9 the APB piece) and the other half. Its hops between trees therefore lay wherever the pieces ended: on run r17's routed layout the 19 hops whose nets could be followed ran 0.3 to 6.3 mm from their lockup latch to the receiving flop, with repair buffers on each, and the latches stood up to 102 um from their launching flops.

From commit 1b82c9e each chain takes one slab of the die: the scan flops sorted from west to east are cut into ten runs of equal length. In its slab a chain runs through the core-clock flops east along the north band and back west along the south band. The tagger's flops of the slab, and in slab 0 the APB flops, each form a loop, east through the upper half of them and back west through the lower half, so that any two flops next to each other in the loop, the last and the first included, stand side by side. The loop opens between the two of its flops, and joins the chain between the two neighbouring core-clock flops, that lie nearest to each other. Every chain begins and ends on the core tree. Chain 0 has four hops (core to APB and back, core to tagger and back) and the others two, 22 in all, and no chain passes from the tagger's tree to the APB tree, so the functional constraints lose the pair of exceptions that bounded that hop (19 exceptions).

Two faults of the new order were found on its first layouts and mended:

- Sign-off run r20 (commit fb26d49) failed its crossing check: in chains 0, 1, 3 and 6 the flop that launched a hop into a lockup latch was the first stage of a synchronizer (a Gray pointer's or the channel enable's), which must feed its second stage alone. From commit 642f431 no first stage launches a hop; ``signoff run --only crossings`` passed on run r22b's layout, and the whole run r22 passed it.
- The legalizer took 8 of r20's 22 latches 52 to 163 um from their launching flops, to the first row of their fence's box, although the rows beside the flops stood nearly free (scan_lockup_4_1's launching flop at 2538 um, 277 um: 1 to 21% of each row used within 60 um). From commit 642f431 a latch legalized over ``scan(lockup_reach)`` (20 um) from its launching flop takes that flop's fence and the free stretch of a row nearest to it inside the fence, with a site to spare on each side (``place_beside`` in the flow's common procedures). On r22 every latch stands within 19 um of its launching flop.

The stitch writes ``reports/scan_tree_hops.tsv``: for each hop the distance between the two flops as placed, and the latch's distance from each flop once legalized. The table gives it for run r22 beside the shift-mode hop timing of ``make scan-hops`` on r22's routed layout (distances in um, slacks in ns):

=====  ==============  ===============  ============  =======================  =======================  ========  ========  =======  =======
chain  hop             lockup latch     flop to flop  latch to launching flop  latch to receiving flop  setup ss  setup ff  hold ss  hold ff
=====  ==============  ===============  ============  =======================  =======================  ========  ========  =======  =======
0      core to APB     scan_lockup_0_0  10.6          2.7                      13.3                     15.007    18.075    0.851    0.196
0      APB to core     scan_lockup_0_1  15.1          2.7                      12.4                     18.150    19.298    1.185    0.322
0      core to tagger  scan_lockup_0_2  9.6           11.0                     10.1                     16.804    18.756    0.719    0.188
0      tagger to core  scan_lockup_0_3  9.6           6.9                      12.0                     18.730    19.397    0.807    0.225
1      core to tagger  scan_lockup_1_0  9.1           5.9                      4.1                      17.048    18.824    1.111    0.301
1      tagger to core  scan_lockup_1_1  9.1           6.0                      15.1                     18.323    19.294    1.147    0.305
2      core to tagger  scan_lockup_2_0  6.4           19.0                     10.0                     17.123    18.843    0.833    0.222
2      tagger to core  scan_lockup_2_1  4.1           8.2                      6.8                      18.547    19.382    0.962    0.242
3      core to tagger  scan_lockup_3_0  6.4           16.0                     22.4                     17.259    18.925    0.811    0.213
3      tagger to core  scan_lockup_3_1  6.9           10.1                     14.7                     18.797    19.427    0.875    0.250
4      core to tagger  scan_lockup_4_0  32.7          8.2                      25.9                     16.853    18.781    0.984    0.282
4      tagger to core  scan_lockup_4_1  6.4           5.9                      10.9                     18.909    19.466    0.787    0.221
5      core to tagger  scan_lockup_5_0  69.8          5.0                      69.4                     17.308    18.942    1.105    0.287
5      tagger to core  scan_lockup_5_1  61.7          2.7                      66.2                     18.846    19.437    0.836    0.241
6      core to tagger  scan_lockup_6_0  15.9          3.2                      12.7                     17.385    18.968    0.901    0.245
6      tagger to core  scan_lockup_6_1  20.5          2.7                      23.2                     18.709    19.390    0.957    0.282
7      core to tagger  scan_lockup_7_0  4.6           4.6                      5.9                      17.283    18.903    0.664    0.168
7      tagger to core  scan_lockup_7_1  16.5          5.0                      16.1                     18.802    19.419    0.859    0.250
8      core to tagger  scan_lockup_8_0  9.6           2.7                      12.3                     17.039    18.833    0.660    0.170
8      tagger to core  scan_lockup_8_1  8.7           2.7                      11.4                     18.820    19.428    0.683    0.189
9      core to tagger  scan_lockup_9_0  10.1          3.6                      11.9                     16.721    18.720    0.762    0.202
9      tagger to core  scan_lockup_9_1  5.9           3.2                      8.2                      18.227    19.286    1.312    0.343
=====  ==============  ===============  ============  =======================  =======================  ========  ========  =======  =======

==============================================  ===========================  ==========================
figure                                          run r17 (release 1.1)        run r22
==============================================  ===========================  ==========================
hops between trees, lockup latches              21                           22
latch to receiving flop                         0.3 to 6.3 mm (19 of 21      4.1 to 69.4 um, as
                                                followed, routed)            legalized
latch to launching flop                         up to 102 um                 2.7 to 19.0 um
least hop setup, ss and ff                      10.13 ns                     15.007 ns
least hop hold, ss and ff                       0.208 ns                     0.168 ns
exceptions in the constraints                   21                           19
==============================================  ===========================  ==========================

The flow's closure varies from trial to trial more than either change explains. Runs r21a to r21c moved the latches before the first-stage rule existed, and their routed repair left 36 nets over the slew limit at ss (92 pins, hold buffers of channel 1's mapping unit above all), where r20, with the latches left to the legalizer, left none. With the first-stage rule, run r22a left the latches to the legalizer and missed the final setup by 1.859 ns with 26 nets over the slew limit, while run r22b moved them and met setup (+0.122 ns), hold (+0.081 ns) and every slew limit in the flow's own check; sign-off run r22 on the same layout still found three pins of one net of the tagger clock's tree at up to 0.5135 ns (design review C17). The flow keeps the latches moved; run r22 rebuilt r22b's layout from a clean checkout. The cause of the spread was not found.
