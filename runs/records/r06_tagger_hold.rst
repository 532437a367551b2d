R06: routed hold margin for the tagger inputs
=============================================

Run r06 is the flow of commit 87c7dbb. It differs from run r05 only in the routed repair: the layout up to detailed routing is the same (the routed databases of the two runs are byte-identical), and the last stage now repairs the tagger inputs' hold against a minimum input delay 0.45 ns below their 2.5 ns, and asks 0.1 ns of setup margin in place of 0.02 ns. The final stage times the constraints as they stand.

Why
---

The whole sign-off run on r05 failed its slack check on one hold endpoint at ss, tag_data[140] to channel 4's capture register, by -0.332 ns, and on two setup endpoints of channel 3's deskew read pointer by -0.069 ns. The flow's own timing after the routed repair had read +0.013 ns and 0.000 ns there: the sign-off's extraction clocks the capture register at 3.46 ns, up to 0.35 ns later than the flow's. The tagger inputs have several nanoseconds of setup slack (4.5 ns maximum input delay in a 10 ns period), so a delay cell on an input costs nothing that matters, and the margin is kept to them alone.

Flow figures
------------

The routed repair found the routed design at -0.073 ns of setup and, with the margin, -0.485 ns of hold, and inserted 427 hold buffers over its rounds; it ended at 0.000 ns of setup, short of the 0.1 ns margin ("the rounds end short of the target"), and +0.021 ns of hold against the tighter input delay. After fill and extraction the final stage reads 0.000 ns of setup and +0.012 ns of hold against the constraints as they stand; the router reports 0 violations, 0 antennas and 0 opens. The clock report is unchanged but for rounding: core insertion 6.62 ns, core skew 0.84 ns, tagger insertion 3.26 ns and tagger skew 0.509 ns at ss. The scan shift simulation on the routed netlist ended in SCAN PASS and the equivalence check in EQUIVALENT.

Sign-off
--------

The whole run on r06 took 62 minutes at fourteen jobs and ended in SIGNOFF OPEN: the block is not signed off, but every check passed except two whose failing items are all listed as pending. The 27 checks that passed are lock, design, size, bench, coverage, structure, grid, equiv, macros, crossings, mutants, antenna, gatesim, rtl, parasitics, placement, power, corners, ir, exceptions, clocks, constrained, sdc, routing, lvs, drc and goals.

==============================  ==============================================================================
check                           result on r06
==============================  ==============================================================================
slack (open)                    setup at ss in the functional mode -0.067 ns on 2 of 63,823 endpoints,
                                channel 3's deskew read pointer bit 7 to bit 8, listed. Hold now passes at
                                every corner: +0.118 ns at ss (a tagger input), +0.065 ns at tt and +0.008 ns
                                at ff; setup at tt +1.60 ns and at ff +2.63 ns; every shift-mode item passes
electrical (open)               16 pins over the 0.5 ns slew limit at ss and 1 at tt, worst 0.811 ns
                                (clock_leaf_545279064/A), listed; capacitance and fanout pass
==============================  ==============================================================================

Other figures of the run: every register clock pin within 150 ps at typical (worst 122.0 ps); DRC clean on 236 rules (SRAMs as black boxes, density not checked); LVS clean; 12 of 12 bench runs with line coverage 98.9% and branch coverage 97.6%; mutants 29 of 30 and 19 of 20 caught; 24 of 24 gate-level runs; 358 mW on the sustained workload at typical (an estimate for the SRAMs' share); static IR drop 0.044% with ideal supplies on the met5 pins. The sign-off's verdict lines for this run are committed beside this record as an excerpt of its output.

Open after r06
--------------

- Setup at ss in sign-off's timing on channel 3's deskew read pointer (-0.067 ns); the routed repair did not reach its 0.1 ns margin there.
- Slew on the merge region's clock tree at ss, core clock insertion and skew, tagger skew and global route overflow, as after run r05 (run record R05).
