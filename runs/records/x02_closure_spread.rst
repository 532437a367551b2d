X02: the closure spread between trials
=======================================

Trials r22a and r22b of run record X01 differ only in where the scan lockup latches stand, and ended at -1.859 ns and +0.122 ns of final setup at ss, r22a with 26 nets over the slew limit. A flow that swings 2 ns on so small a change cannot be judged at placement, so the difference was traced stage by stage.

Cause
-----

Trial r22c repeats r22a's latch placement (scan(lockup_reach) at 0, so the legalizer leaves latches 83 to 168 um from their flops) on the flow of commit 7dfab5d, from r22b's placement; its global routes overflow by 147 tracks, as r22a's did. It ended at +0.091 ns with 19 nets (44 pins) over the slew limit: the slew failure came back, the setup miss did not, and with r22a's databases gone the round that cost r22a its setup cannot be named.

The slew nets of r22c all lie in channel 1's fence beside the write pins of its SRAM (channel_1_south, x 1003.3 to 1024.3 um, y 282.6 to 626.6 um), a strip 21 um wide that is 94% full from y = 360 um up after routing, while the channel beside it is 3 to 7% used. The routed repair legalizes each cell that it adds inside the cell's fence. Its first round pads 4,283 endpoints that meet hold too narrowly, and the hold buffers of channel 1's mapping unit land at the strip's foot, about 200 um from their flops: ``hold334692`` (clkbuf_1, shifted_symbols[20] to scaled_symbols[20]/D) at 1.44 ns of slew, ``hold334827`` and ``hold334664`` at 1.26 ns, and the flops' own nets at 0.90 to 1.08 ns. Each later round that mends these slews gets its repeaters legalized 256 to 789 um away, reads setup misses of 2.237, 2.273, 1.429, 5.850 and 7.919 ns, and is undone for the total slack that it costs, so the slews stay. The last mend finds no free site within 50 um of them.

Trial r22b is not different in kind: the same strip took the same far hold buffers (``hold320666`` 201 um, ``hold321440`` 175 um), but only one round did damage (round 4, -2.979 ns after a 269 um move), and the rounds that added slew buffers were kept. Which rounds survive depends on how far the legalizer happens to throw a few cells, which is the spread between trials. A trial that moved the stray cells back into the full fence afterwards (r22d) moved them up to 272 um and ended at -0.987 ns at channel 1's ``u_deskew.write_pointer[6]/D``.

Fix
---

The fences are lifted for the two routed repairs (flow/eco.tcl) and rebuilt afterwards, so a cell that the repair adds takes the nearest free site, in the free strip beside its fence if need be. Afterwards each cell keeps to the fence it stands in, and one across a fence's edge belongs to none. On r22c's input (trial r22e) and on r22b's layout (trial r22f) every round was kept:

==================================  ============  ===========  =============  ============  ============
figure                              r22b          r22a         r22c           r22e          r22f
==================================  ============  ===========  =============  ============  ============
latches                             beside their  legalizer    legalizer      legalizer     beside their
                                    flops                                                   flops
repair without fences               no            no           no             yes           yes
setup at the clock tree (ss)        +0.405 ns                  +0.299 ns      +0.299 ns     +0.405 ns
setup on the global routes          -0.314 ns                  +0.096 ns      +0.096 ns     -0.314 ns
routed repair rounds                4 kept,                    3 kept,        all kept      all kept
                                    2 undone                   4 undone
largest move in the routed repair   273 um                     789 um         15.6 um       11.7 um
nets/pins over 0.45 ns after it     2 / 9                      31 / 87        1 / 6         2 / 9
final setup (ss)                    +0.122 ns     -1.859 ns    +0.091 ns      +0.091 ns     +0.059 ns
final pins over the slew limit      0             69           44             0             0
routed repair time                                             913 s          149 s         114 s
==================================  ============  ===========  =============  ============  ============

Final hold is +0.081 ns, the router's violations 0 and the flow check passes in r22b, r22c, r22e and r22f. The cells that the repair adds outside their fence number a few hundred; the final DEF's groups no longer list them. On r22b's layout the change costs 0.063 ns of final setup.

Small perturbations on the four-stage trunk
-------------------------------------------

The kept flow (commit b8ca20f, the four-stage trunk of run record C08 and the repair without fences) was run on its own layout and on two perturbations of it, each from the stitched placement with eight threads or fewer:

=====  ============================================================  ============  ===========  =========  ========
trial  input                                                         final setup   final hold   slew pins  overflow
=====  ============================================================  ============  ===========  =========  ========
t3     the kept trunk, repair inside the fences                      +0.214 ns     +0.082 ns    0          67
p1     t3 with the feed stage one site (0.46 um) east                +0.136 ns     +0.082 ns    4          60
t4     t3's routed database, repair without fences                   +0.157 ns     +0.082 ns    0          67
p1b    p1 with the repair without fences                             +0.183 ns     +0.082 ns    0          60
p2b    t3 with both line stages one site toward the middle, repair   +0.035 ns     +0.071 ns    0          74
       without fences
=====  ============================================================  ============  ===========  =========  ========

Slew pins are those over 0.446 ns at ss in the routed repair's last report. Trial p1 shows the same mechanism on the new trunk: two nets of channel 1's deskew unit stayed at up to 0.52 ns, and the mend found no free site within 50 um to size their drivers. With the repair without fences the kept flow closed on its own layout and on both perturbations, with final setup from +0.035 to +0.183 ns and hold from +0.071 to +0.082 ns at ss and ff; r22a and r22b had spread over 1.98 ns.

What failed or went unchecked
-----------------------------

Trial r22c did not reproduce r22a's -1.859 ns, so the round behind that figure is unknown. The strip beside channel 1's SRAM is still 94% full; the repair now works around it rather than the floorplan giving it room. The setup repair on the global routes of r22b was also taken back (-1.366 ns when fully timed against -0.611 ns before it, ending at -0.314 ns), which was not traced. Sign-off was run on none of these trials; run r24 is the whole sign-off on the kept flow's own layout.
