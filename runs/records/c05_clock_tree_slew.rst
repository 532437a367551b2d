C05: the clock trees' slew, and the core clock's skew again
============================================================

The release layout (runs r09 to r11, run record R10) left 977 clock-tree pins over the 0.5 ns slew limit at ss in sign-off, the one check that kept it from SIGNOFF PASS. ``make slew-nets`` put 952 of them on 32 nets of the flow's maximum-RC extraction: 29 leaf-level nets of the tree builder, each one clkinv_16 over 16 to 44 leaf drivers, and the feed's three stage outputs. This record finds the causes, gives the attempts, and ends with the layout that the flow now builds. Every run is a full flow from synthesis with four threads on the commit named plus the change described; the flow's figures are those of the flow check, ``make slew-nets`` and the clock report on the final database (ss, maximum RC, no derates), and the same flow with eight threads built the same final DEFs as r12i and r12m.

Causes found
------------

1. The feed and trunk. Each routed stage of the trunk steps from one met3 track to the next through a via pair beside every power stripe, every 13.8 um: a 1.4 mm stage has about 200 vias (``clock_feed_1_out``: 1,372 um of met3, 212 vias) and the timer's pi model gives its driver 0.51 kohm where the wire alone would be near 0.1. The far end's slew is then 0.54 to 0.74 ns though the driving pair's own edge is 0.34 ns. Double spacing in the trunk's non-default rule is not the cause: without it (run r12a) the routes step the same way. Stages of 0.7 mm (run r12c) put every feed and trunk input under the limit, for the same insertion, since each stage's own delay falls with its load.
2. The leaf-level nets. The clock stage moves each leaf driver to the centre of its registers, and the cell that drives the leaf drivers halfway to their centre (run record C03). A region's leaf drivers then spread over both bands, and the nets above them carry 0.5 to 0.73 pF on one clkinv_16 (``clknet_4_2__f_u_merge__1973_``: 43 loads over 206 x 623 um, 2,037 um of wire, 0.69 pF). No larger clock cell is in the library.
3. Registers of one leaf that spread over 300 um had a buffer in front of each half, one level more than the rest of their tree: their registers were the latest of the core clock, 0.2 to 0.35 ns after their tree's mean.
4. Copies that drive light nets, and leaves of one or a few registers, reach their registers earlier than the rest of their tree, up to 0.3 ns: the core skew rose from 0.56 to 0.85 ns with the copies alone (run r12b).
5. Sign-off's extraction gives about 8% more slew than the final stage's on long nets (0.528 ns for 0.483, 0.540 for 0.50, run r12i), and the placement estimate that decides the copies reads long nets low.

Attempts
--------

=====  ==================================================================  =====  =========  =====  ========  ===================
run    change                                                              slew   insertion  skew   overflow  setup and hold
                                                                           pins                              (global route)
=====  ==================================================================  =====  =========  =====  ========  ===================
r11    release layout (run record R10)                                     952    5.63       0.601  177       -0.013, +0.054
r12a   trunk's rule at double width only                                   948    5.59       0.564  168       -0.152, +0.033
r12b   r12a with every tree cell over 0.35 pF on placement parasitics      12     5.59       0.853  191       0.000, +0.053
       copied, its loads cut by count along the longer side of their box
r12c   r12a with feed and trunk stages at most 0.7 mm                      861    5.66       0.921  157       -0.106, -0.022
r12d   r12b and r12c together, copies not moved for a single load          3      5.48       0.956  157       -0.065, -0.034
r12e   r12d with a delay cell in front of each copy that reaches its       1      5.49       0.649  148       -0.002, +0.068
       registers earlier than its tree's mean, and setup and hold
       repaired again after the diodes on the global routes
r12f   r12e with a buffer halfway to a single far load, setup repaired     4      5.58       0.691  155       0.000, +0.067
       again after the clock stage's hold repair, and six rounds of
       routed repair in place of three
r12g   r12f with copies above 0.30 pF                                      0      5.49       0.821  131       -0.038, +0.070
r12h   r12g with the second half of a wide leaf on a copy of its driver,   7      5.57       0.693  149       0.000, +0.058
       and the delay cells at every early leaf instead of at copies
r12i   r12h with copies above 0.25 pF and delay cells of double drive      1      5.26       0.594  170       0.000, +0.069
       at the leaves
r12j   r12i with the loads cut where the larger part's estimated load is   17     5.79       1.066  140       -0.289, +0.042
       least
r12k   r12i with every load over 600 um from the median of its net on a    28     5.62       0.786  265       0.000, +0.070
       copy of its own, and the routed repair aiming at 0.45 ns
r12l   r12k with only leaf drivers whose nearest fellow is over 600 um     18     5.67       0.794  221       0.000, +0.004
       away on copies of their own
r12m   r12i with the routed repair aiming at 0.45 ns                       0      5.26       0.594  170       0.000, +0.069
r12n   r12m with the loads cut at any gap over 600 um                      34     5.82       0.836  133       0.000, +0.069
r12o   r12m with a part of leaf drivers over 1.2 mm cut again at its       5      5.74       1.190  176       0.000, +0.067
       widest gap
r12p   r12m with each scan lockup latch beside its launching flop, whose   0      5.27       0.633  186       -4.070, +0.050
       tree clocks it, instead of beside the receiving flop
=====  ==================================================================  =====  =========  =====  ========  ===================

The slew pins are the flow's (``make slew-nets``); insertion and skew are the clock report's core figures in ns; overflow is in tracks. Run r12b's figures are those of its first build. The final setup and hold on the extracted layout were met in every run but r12f (-0.017 ns of setup with six rounds of routed repair, -0.020 ns with three), r12j (-0.926 ns) and r12p (-3.229 ns).

Sign-off's timing checks (``signoff run --only timing``, which takes 14 minutes) on four of them:

=====  ================================================================================  =======  ==========================
run    electrical (pins over 0.5 ns at ss, each mode)                                    slack    clocks
=====  ================================================================================  =======  ==========================
r12e   3: ``clkbuf_4_11__f_g_channel_2__u_channel__152_/A`` 0.538 ns, a far single       met      every item met
       load; ``clkbuf_leaf_21_u_merge__1973_/A`` 0.521 ns
r12g   1: ``clkbuf_leaf_21_u_merge__1973_/A`` 0.516 ns                                    met      every item met
r12i   3: an SRAM address pin 0.540 ns (a data net the flow read at 0.50);               met      every item met
       ``clkbuf_leaf_21_u_merge__1973_/A`` 0.528 ns
r12m   2: ``clkbuf_leaf_21_u_merge__1973_/A`` 0.528 ns, ``clkbuf_leaf_22_u_merge__1973_/A``  met      every item met
       0.511 ns
=====  ================================================================================  =======  ==========================

In each of them ``clkbuf_leaf_21_u_merge__1973_/A`` is one of five leaf drivers on one net: three stand beside the net's driver in the merge region, and two, which clock merge-region registers in the south band of channels 1 and 3, stand 1.6 and 0.8 mm west of them. The cut by count leaves the two far ones with part of the near group, so that one clkinv_16 drives 0.41 pF over 1.6 mm (0.483 ns of slew in the flow's extraction, 0.528 ns in sign-off's). Runs r12j, r12k, r12l, r12n and r12o tried to give such far loads drivers of their own: each copy that stands halfway to the far loads lengthens the net above it, and the levels above, whose drivers the gates and ports are, overloaded in turn (0.6 to 0.85 ns of slew on nets of the upper levels, and 0.79 to 1.19 ns of skew). Run r12o cleared the two pins (0.168 ns) but overloaded the net two levels up.

The two far leaf drivers each clock one scan lockup latch: ``scan_lockup_2_0`` and ``scan_lockup_4_0``, where two chains pass from merge-region flops to tagger-clock flops in the channels' south band. The scan stage puts a latch at the receiving flop, while its clock is the launching flop's tree; the far single load that r12e met (2.1 mm, channel 2's tree into channel 7) was such a latch too. Run r12p put each latch beside its launching flop instead: no clock pin is then over the limit in the flow's extraction, but the latch's output now runs the length of the hop to a flop of another clock, and the flow, which leaves the scan enable free so that shift paths get hold repair, times that path at the functional clocks: -3.2 ns from ``scan_lockup_9_1`` to an APB flop's scan input. Sign-off's functional mode holds the scan enable at 0 and its shift mode runs one 40 ns clock, so neither times the path so; the flow would need the lockup hops' functional timing excepted, which no report yet shows to be right. The flow keeps r12m's distribution, and the two pins stay open.

Run r13, the whole sign-off
---------------------------

Commit de1e597 holds r12m's flow; with eight threads it built the same final DEF as r12m (MD5 03eb347da3791687476870f349727c40). ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on it took 62 minutes. The whole sign-off run ended in SIGNOFF OPEN: 28 checks passed, lock and DRC among them, and electrical failed only on its listed slew item, 2 pins at ss in each mode (``clkbuf_leaf_21_u_merge__1973_/A`` 0.528 ns and ``clkbuf_leaf_22_u_merge__1973_/A`` 0.511 ns); it wrote its fifteen figures to ``runs/signoff.csv``. Its verdict lines are committed beside this record as an excerpt. Continuous integration's script on a clean clone of commit e9994b7, with an empty home folder, passed in 14 minutes and rebuilt the same final DEF. Every project check after the sign-off run ran: the flow check (overflow open as listed; setup and hold met at every stage, the global routes' at 0.000 and +0.069 ns), the views and their check, the chain hops, power by workload, the plan pictures, the scan shift simulations, the reset X check and the equivalence check (EQUIVALENT) passed, and both clock reports missed only the core insertion target.

=====================================  =================================================  ==========================
figure                                 run r13                                            release layout (r09 to r11)
=====================================  =================================================  ==========================
pins over the slew limit at ss         2, worst 0.528 ns                                  977, worst 0.745 ns
setup at ss, tt, ff (functional)       0.000 (a lockup latch, which borrows), +1.172,     0.000, +1.277, +2.418 ns
                                       +2.367 ns
hold at ss, tt, ff (functional)        +0.455, +0.170, +0.073 ns                          +0.420, +0.129, +0.038 ns
clock-pin slew at tt                   108.5 ps                                           112.8 ps
core insertion, skew (clock report)    5.26 ns, 0.597 ns (4.68, 0.551 at the tree)        5.63 ns, 0.601 ns
tagger insertion, skew                 2.71 ns, 0.281 ns                                  3.03 ns, 0.471 ns
least gate enable slack                0.648 ns                                           0.756 ns
global route overflow                  170 tracks                                         177 tracks
power, sustained workload (sign-off)   328.0 mW                                           322.8 mW
IR drop, VGND and VPWR                 0.029%, 0.048%                                     0.047%, 0.040%
=====================================  =================================================  ==========================

Result
------

The slew item falls from 977 pins to 2, the core skew meets its limit (0.597 ns against 0.6), the insertion falls from 5.63 to 5.26 ns, and the global routes' setup slack is met; those two rows leave the pending list. What remains open is the two lockup latches' clock pins, the core insertion (stage by stage in the specification's clock budget) and the overflow. For the slew, the figures point to the scan stage's placement of the lockup latches: beside the launching flop, the clock pins meet the limit (r12p), so the flow's functional timing of the lockup hops would need its own treatment before that placement can stay.
