R10: the release layout from clean checkouts
============================================

Release 1.0 is the layout that the flow of commit 7b9d852 builds, the distribution of run r07j (run record C03). It was built from a clean checkout with an empty build folder and an empty home folder, with eight threads, in runs r09, r10 and r11, and by continuous integration's script on clean clones of commits cbf08e5 and e7fbc26 (16 minutes each, passed). Each rebuilt the same final DEF (MD5 215cfb66c43bdf7990c9f56b9725f829), so every figure below holds for all three runs; the flow itself took about six minutes to GDS.

=====  =======================  ===================================================================================
run    commit                   what ran
=====  =======================  ===================================================================================
r09    7b9d852                  ``make signoff THREADS=8 SIGNOFF_CORES=13``: the flow, the whole sign-off run, and
                                every project check on the routed layout
r10    cbf08e5                  ``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS="--release --record"``, whose
                                sign-off run stopped at once (see below) while every project check ran; then a
                                whole ``signoff run signoff/limmat_cmb.toml --record -j 12`` on its layout
r11    e7fbc26                  ``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--release``: the flow, the
                                whole sign-off run under the release bars, and every project check
=====  =======================  ===================================================================================

Run r09
-------

The whole sign-off run took 71 minutes at thirteen jobs (DRC ends it, at 4,235 s) and ended in SIGNOFF FAIL: 27 checks passed, electrical stayed open on its listed item, and the record check failed, because ``runs/signoff.csv`` still held the figures of run r06 (power 358.15 mW against 322.76 mW now, 22 exceptions against 19, 22,064 excepted endpoints against 15,256, and no die aspect). The figures of the release layout are written to that file by the whole run of r10.

Of the project's checks, the flow check, the views and their check, the chain hops, power, the plan pictures, the scan shift simulations and the reset X check passed. The equivalence check refused the routed netlist before proving anything, because the core clock's paired trunk inverters give a net two drivers (``clock_feed_1_out has two sources``); the commits 8d0066d and 6917442 read each group of paired inverters as one cell in the check's copy of the netlist, which refuses any named net whose drivers are not exact copies (``make fold-fault``), and the same netlist then proved EQUIVALENT in 22 s. Both clock reports missed their two targets, as listed.

Run r10
-------

Sign-off refuses ``--release`` together with ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), so the sign-off run of r10's ``make signoff`` ended with SIGNOFF ERROR before it judged anything; every project check after it ran, and all passed but the clock reports' two targets. The equivalence check, with the folding, ended EQUIVALENT. The whole run with ``--record`` on r10's layout then took 64 minutes at twelve jobs and ended in SIGNOFF OPEN: the block is not signed off, and the one check that failed, electrical, failed only on its listed item (977 pins over the slew limit at ss in each mode). The 27 checks that passed are design, size, bench, coverage, structure, antenna, equiv, grid, mutants, macros, gatesim, crossings, rtl, parasitics, slack, corners, placement, power, ir, routing, exceptions, clocks, constrained, sdc, lvs, drc and goals; lock was not applicable, because the locked limits are not beside a clean checkout (``signoff lock`` in the working tree passes), and the record check only wrote the run's fifteen figures to ``runs/signoff.csv``. Its verdict lines are committed beside this record as an excerpt.

Run r11, the release run
------------------------

The whole sign-off run under the release bars took 58 minutes at twelve jobs and ended in SIGNOFF FAIL: 28 checks passed, and the electrical check failed on its listed slew item, which the release bars fail like any open item. The record check passed all 17 items: the run's figures equal those that r10 wrote. Lock was not applicable, as in r10. Every project check after it ran on the same layout: the flow check (overflow and the global route's setup slack open as listed), the views and their check, the chain hops, power by workload (the same figures as r09's), the plan pictures, the scan shift simulations, the reset X check and the equivalence check (EQUIVALENT) passed, and both clock reports missed their two targets as listed, so ``make signoff`` ended with an error naming the sign-off run and the two clock reports. Its verdict lines are committed beside this record as an excerpt.

Channel 3's deskew read pointer
-------------------------------

Run r06 missed setup at ss by 0.067 ns from bit 7 to bit 8 of channel 3's deskew read pointer. On the release layout the same path has +0.285 ns in the flow's timing on maximum RC (``make path-report`` with PATH_FROM at bit 7's clock pin and PATH_TO at bit 8's D input), and sign-off's worst functional setup endpoint at ss is elsewhere. The path shows which of the three possible causes weighs:

- not the SRAM's half-cycle read: no pin of the SRAM lies on the path. It runs from the pointer register through 21 cells of the pointer's compare and increment logic, among them the inverter that the SRAM wrapper puts before a port's chip select (``u_sram._035_``, five loads), back to the next bit: 8.29 ns of data path in the 9.434 ns period;
- the placement about the SRAM: both registers stand in the channel beside the SRAM's west edge (1517 um, 408 and 511 um up; the SRAM spans 1545 to 1961 um), while their logic spreads, so that eight of the 21 cells are buffers and inverters that repair put on long wires (2.4 ns together);
- the clock: bit 7 takes its clock from one leaf of channel 3's tree at 5.41 ns and bit 8 from another at 4.86 ns, 0.55 ns earlier, of which reconvergence gives back 0.24 ns. Channel 3's gated tree has the widest spread of the nine, 0.525 ns (clock report).

So the miss of r06 came from the wire and the clock together; the layouts since r07 hold the trees' cells in their fences and the routed repair works on maximum-RC wires, which leaves the path 0.285 ns of slack.

Figures of the release layout
-----------------------------

=====================================  ======================================================================  ==============
figure                                 value                                                                   from
=====================================  ======================================================================  ==============
setup, functional mode                 0.000 ns at ss (a lockup latch's D input, which borrows), +1.277 ns     sign-off slack
                                       at tt, +2.418 ns at ff
hold, functional mode                  +0.420 ns at ss, +0.129 ns at tt, +0.038 ns at ff                       sign-off slack
shift mode                             every setup, hold, pulse width and period item met                      sign-off slack
clock pins at tt                       112.8 ps worst, 0 of 24,425 over 150 ps                                 sign-off clocks
port skew at ss                        core 0.241 ns, tagger 0.181 ns, APB 0.010 ns                            sign-off clocks
slew over 0.5 ns                       977 pins at ss in each mode, worst 0.745 ns; none at tt or ff           sign-off electrical
                                       (the flow's maximum-RC extraction: 952 pins on 32 nets,
                                       ``make slew-nets``)
IR drop                                0.047% on VGND, 0.040% on VPWR                                          sign-off ir
power, bench workload, tt              322.8 mW with the stated 5 mW an SRAM                                   sign-off power
die                                    7.396 mm2, aspect 3.951                                                 sign-off goals
mutants                                30 of 30, and 19 of 20 in the control logic                             sign-off mutants
coverage                               lines 98.9%, branches 98.1%                                             sign-off coverage
core clock insertion, skew at ss       4.83 ns and 0.681 ns at the clock tree; 5.63 ns and 0.601 ns routed     clock report
tagger clock insertion, skew at ss     2.97 ns and 0.364 ns at the clock tree; 3.03 ns and 0.471 ns routed     clock report
gate enables                           least slack 0.756 ns routed (channel 7, hold, ff)                       clock report
flow stage slacks                      placed +0.441/+0.126 ns, after the tree 0.000/+0.077 ns, global route   flow check
                                       -0.013/+0.054 ns, final 0.000/+0.020 ns (setup/hold at ss and ff)
global route, router                   177 tracks of overflow (161 horizontal, 16 vertical, 168 gcells);       flow check,
                                       0 violations, 0 antennas, 0 wiring faults                               congestion
                                                                                                               picture
chain hops in shift                    21 hops, least setup 13.46 ns, least hold 0.324 ns at ss and ff         scan hops
hand-off views                         every check passes; the 26 wrong copies of ``make views-faults`` are    views check
                                       each caught (run on the same layout, from the build of r09)
power by workload                      full 274.6 mW, off 75.6 mW, off with the gates held open 254.1 mW       own power runs
=====================================  ======================================================================  ==============

The power of the six workloads differs from run record W01, which was made on the layout of r06: the trunk's paired stages and the trees in their fences changed the clock tree's power. The integration notes give the table of r09, and r11 gave the same figures.

What stays open
---------------

The electrical check's slew item, the core clock's insertion and skew, the global route's overflow and the global route's setup slack before the routed repair, each in ``signoff/pending`` with its figure and cause and in run record C03 with its attempts. The global route's hold slack, listed until now, is met on this layout (+0.054 ns), and its row is removed.
