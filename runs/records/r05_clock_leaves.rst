R05: leaf clock trees beside their registers, and the second whole sign-off
===========================================================================

Run r05 is the flow of commit 407e86d, rebuilt from synthesis on a new build folder and taken to a filled, extracted layout and GDS, then the whole sign-off command on it in both modes at every corner. A second build from the clock stage on, after a change of comments only, wrote a byte-identical final DEF. Against run r04 it changes three things: the and2_0 cell is kept out of synthesis and repair (the DRC of r04 found 27 npc.2 faults, every one at an and2_0 beside a decap, buffer or o21ai cell); the leaf clock trees are rebuilt so that their drivers stand beside their registers; and the scan ports get a functional budget of 1.0 ns (the specification, Timing budgets), which the sdc check now accepts.

Why the leaves were moved
-------------------------

In r04 the sign-off's clock check found 10,695 of 24,425 register clock pins over the 150 ps slew limit at typical, worst 378 ps. The tree builder puts its cells where rows are empty: half of its 1,104 leaf drivers stood over 100 um from their registers, in the channels between the fences. Taking the fences out did not change that. The leaf trees are now built of clkinv_16 and clkbuf_16 only, in clusters of at most 24 registers within 150 um, and after the tree a leaf driver further than 25 um from its registers' centre gets a clkbuf_16 at that centre, in the fence that most of them are in; registers spread over more than 300 um are halved along the longer side and get one each. In r05 this put 1,281 buffers beside registers and halved 6 leaves.

Trials
------

Every trial started from the same stitched placement and differs only from the clock stage on. Trials T2 to T9 also have the extra trunk stage of r05. Figures are from the flow's own clock report on the routed database with its extracted SPEF, and from the sign-off's electrical and clock checks run alone on each layout.

=====  ==========  ==========  ========  ====================================================
trial  core        core skew   overflow  sign-off slew over 0.5 ns at ss
       insertion
=====  ==========  ==========  ========  ====================================================
T1     6.59 ns     0.85 ns     262       17 pins, worst 0.628 ns; every register clock pin
                                         within 150 ps at tt
T2     6.68 ns     1.10 ns     541       not run
T3     6.69 ns     0.96 ns     503       not run
T4     7.07 ns     0.80 ns     469       19 pins, worst 0.792 ns
T5     7.93 ns     0.70 ns     531       not run; tagger skew 0.95 ns
T6     6.78 ns     0.98 ns     508       24 pins, worst 0.853 ns
T7     7.08 ns     0.76 ns     513       not run
T8     7.84 ns     1.46 ns     557       37 pins, worst 0.965 ns
T9     n/a         n/a         11,305    global route failed
r05    6.62 ns     0.84 ns     441       16 pins, worst 0.810 ns
=====  ==========  ==========  ========  ====================================================

- T1: leaf buffers beside the registers, as described above, with the trunk of r04.
- T2: T1 and a relay (clkbuf_16) halfway to every leaf buffer over 200 um from its driver, 417 relays.
- T3: T2 with a leaf buffer at every leaf driver, however near.
- T4: T3 and two rounds of delay cells in front of early leaves, 990 cells.
- T5: T4 and relays on every tree net whose loads saw over 0.3 ns on the placement estimate, 119 relays.
- T6: T2 with no relay whose halfway point lies on an SRAM, 352 relays.
- T7: T6 and two rounds of delay cells in front of early leaves.
- T8: T1 with the tree builder's cells at most 400 um apart.
- T9: T8 with the tree builder's slew aim scaled by 0.45 / 0.6.
- r05: T1 with one more trunk stage on each side of the root, as committed.

The relays made matters worse where the halfway point fell on an SRAM: the legalizer then moved the relay far from both ends. The flow's own extraction reads clock slews about a fifth to a quarter below the sign-off's (0.51 against 0.63 ns and 0.64 against 0.79 ns on the same pins), so repair in the flow does not see these misses. The extra trunk stage was kept because the root net, which drives both trunk halves and the merge gate, had 0.53 to 0.56 ns of slew at its loads on the flow's own extraction. Between the first trial and r05 the worst electrical slew moved from one net of the merge region's tree to another; the clock structure of that region, not a setting, is the cause.

Flow figures
------------

========================  ===========  ===========  ==========  =========================================
stage                     setup WNS    setup TNS    hold WNS    other
========================  ===========  ===========  ==========  =========================================
placement                 0.441 ns     0.000 ns     0.126 ns
scan stitch               0.000 ns     0.000 ns     0.126 ns    ten chains of 2440 to 2441 flops
clock tree                0.000 ns     0.000 ns     0.058 ns    27 delay cells balance the trees
global route, first       -0.355 ns    -1.409 ns    -0.184 ns   before repair on the global routes
global route              -0.640 ns    -11.345 ns   -0.448 ns   after the second slew repair and route;
                                                                overflow 441 tracks, none short
detailed route            n/a          n/a          n/a         0 violations, 0 antennas, 0 opens
routed repair, extracted  0.000 ns     0.000 ns     0.013 ns    at the final stage after fill
========================  ===========  ===========  ==========  =========================================

The global-route figures come after the slew and load repair that follows the antenna diodes, with no timing repair behind it; the routed repair on extracted wires closes them.

Clock report (ss_100C_1v60)
---------------------------

=======================  ==============  ==============  ==============  =======
figure                   r04 routed      r05 tree        r05 routed      limit
=======================  ==============  ==============  ==============  =======
core insertion           6.08 ns         5.73 ns         6.62 ns         4.0 ns
core skew                0.38 ns         0.54 ns         0.84 ns         0.6 ns
tagger insertion         2.51 ns         3.36 ns         3.26 ns         3.5 ns
tagger skew              0.23 ns         0.36 ns         0.508 ns        0.5 ns
gated share              89.0%           89.0%           89.0%           75%
=======================  ==============  ==============  ==============  =======

The regional gates see the clock at 2.76 ns (merge) to 4.32 ns; the channels' trees spread 0.28 to 0.39 ns each and the merge region's 0.67 ns. The stronger, shorter leaves trade skew and insertion for slew: every register clock pin now meets 150 ps at typical, while skew and the tagger's insertion grew.

Sign-off
--------

The whole run on r05 took 60 minutes at twelve jobs and ended in SIGNOFF FAIL, with 27 checks passed: lock, design, size, bench, coverage, structure, grid, equiv, mutants, antenna, macros, parasitics, rtl, gatesim, corners, crossings, power, placement, ir, exceptions, clocks, constrained, sdc, routing, lvs, drc and goals. The DRC ran 236 rules and found nothing (the SRAMs are black boxes to it, and density was not checked), so the and2_0 change mended the npc.2 faults of r04. The clock check found every register clock pin within 150 ps at typical (worst 114.9 ps against 378 ps in r04), and the sdc check accepted the scan ports' functional budget.

==============================  ==============================================================================
check                           result on r05
==============================  ==============================================================================
slack (fail)                    setup at ss in the functional mode -0.069 ns on 2 of 63,823 endpoints, channel
                                3's deskew read pointer bit 7 to itself; hold at ss in the functional mode
                                -0.332 ns on 1 endpoint, tag_data[140] to channel 4's capture register. The
                                other 34 items pass: setup at tt +1.61 ns and at ff +2.63 ns, hold at tt
                                +0.065 ns and at ff +0.008 ns, and every shift-mode item
electrical (open)               16 pins over the 0.5 ns slew limit at ss and 1 at tt, worst 0.810 ns
                                (clock_leaf_545279064/A), all listed; capacitance and fanout pass
==============================  ==============================================================================

The flow's own timing after the routed repair read 0.000 ns of setup and +0.013 ns of hold, so both slack misses lie in the difference between its extraction and the sign-off's. The hold miss is the tagger input window: the capture register's clock arrives at 3.46 ns, behind one of the new leaf buffers, while the inputs may change 2.5 ns after the clock edge at the pin. Both misses stand in the pending list with their figures.

Other figures of the run: 12 of 12 bench runs; line coverage 98.9% and branch coverage 97.6%; mutants 29 of 30 caught over all and 19 of 20 among control mutants; 24 of 24 gate-level runs on the synthesized and final netlists; 358 mW on the sustained workload at typical (the SRAMs' share is an estimate from their Liberty and the stated 5 mW each); static IR drop 0.044% on VGND and 0.038% on VPWR with ideal supplies on the met5 pins; LVS clean with 455,061 instances compared and the SRAMs as black boxes; 11 of 11 crossing items. The project's own scripts: the scan shift simulation on the routed netlist ended in SCAN PASS (ten chains, 5,393 shift cycles at 40 ns), the reset X check on the RTL in XCHECK PASS, and the equivalence check of the routed netlist against the RTL in EQUIVALENT. The sign-off's verdict lines for this run are committed beside this record as an excerpt of its output.

Open after r05
--------------

- Setup and hold at ss in sign-off's timing (above): an ECO on the routed database with the sign-off's parasitics, or a flow margin that covers the difference between the two extractions, is the next step; neither was run.
- Slew on the merge region's clock tree at ss; the tree builder places that tree's cells in the channels beside the output SRAMs, since the merge fence has little room left.
- Core clock insertion (6.62 ns against 4.0 ns), core skew (0.84 ns against 0.6 ns routed) and tagger skew (0.508 ns against 0.5 ns routed), all from the flow's clock report.
- Global route overflow of 441 tracks; the router itself closes with no violation.
