Limmat-CMB release notes
========================

After release 1.3
-----------------

These changes follow release 1.3 and are not a release of their own; the design, its layout and its sign-off are those of release 1.3. The RTL differs from it in one comment, and the flow of commit be8a5e4 gives r27's final DEF bit for bit (trial n4). The documents restate the burst rule (interface description, Tagger inputs; run record B05), the share of the IR-drop limit between the block and the chip (integration notes, Power) and when a marker replaces a stored marker (specification, Deskew FIFO).

Release 1.3
-----------

Release 1.3 is the fourth hand-off of the routed block ``limmat_cmb``. It mends three faults of release 1.2 (run record F02): the tagger time is no longer cleared by a core reset, a marker takes the place of the last stored marker in the deskew FIFO when three or more items were stored in the cycle before, so that the sustained load holds at ``QUIET`` 1, and the grid's supply pins are the met5 straps' ends on the die's west and east edges, where the chip can join them, with the IR drop judged there. It is **signed off**: the whole sign-off run r27, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r27`` from a clean clone of commit 5e77468 with an empty build folder and an empty home folder, ended in SIGNOFF PASS with 28 checks passed (``runs/records/r27_signoff_excerpt.txt``), and the release bars' run r28, ``signoff run signoff/limmat_cmb.toml --release`` on r27's build folder, ended in SIGNOFF PASS with 29 checks passed, its record check matching r27's 17 figures (``runs/records/r28_release_excerpt.txt``). Of the project's checks in r27 every one passed but the views check of commit 5e77468, which still took each met5 strap for a whole supply pin. The release carries the views check of commit b42c851, which passes on r27's views. The release commit differs from commit 5e77468 in that check, documents, run records and the pending list. The pins and the outline are those of release 1.2, and the supply pins have moved to the straps' ends.

Figures
~~~~~~~

==========================================  ==============================================  ===============================
figure                                      release layout                                  source (run r27)
==========================================  ==============================================  ===============================
outline                                     die 5405.92 x 1368.16 um, 7.396 mm2, aspect     sign-off goals
                                            3.951
cells                                       76,323 logic cells after synthesis (buffers     sign-off size, placement
                                            and ties aside); 123,485 cells and 1.54 mm2
                                            placed
setup at ss, tt, ff (functional mode)       +0.270 ns, +2.718 ns, +3.378 ns                 sign-off slack
hold at ss, tt, ff (functional mode)        +0.519 ns, +0.200 ns, +0.091 ns                 sign-off slack
shift mode                                  every setup and hold item met, least hold       sign-off slack, scan hops
                                            +0.088 ns at ff; 22 chain hops through their
                                            lockup latches, least hold 0.182 ns
slew, capacitance, fanout                   every item met at every corner, both modes;     sign-off electrical
                                            worst edge 0.376 ns at ss
clock-pin slew at tt; port skew at ss       130.2 ps (limit 150 ps); 0.217 ns               sign-off clocks
core clock insertion and skew at ss         3.764 ns, 0.364 ns (limits 4.0 ns, 0.6 ns)      clock report
tagger clock insertion and skew at ss       2.395 ns, 0.304 ns (limits 3.5 ns, 0.5 ns)      clock report
core clock's stages to the channel gates    1.66 to 1.76 ns at ss against a budget of 1.69  trunk stages
                                            to 1.74 ns
flops behind regional gates                 89.1%                                           clock report
least gate enable slack                     0.789 ns                                        clock report
IR drop, supply at the straps' ends         2.36% on VPWR, 2.32% on VGND (block's share     sign-off ir
                                            2.4% of the 3%, the chip's 0.6%)
power on the bench's workload               331.4 mW at tt (SRAMs estimated)                sign-off power
power by workload (tt, SRAMs by Liberty)    full 283.5 mW; every channel disabled 82.0 mW   own power workloads
                                            against 263.3 mW with the gates held open
DRC, LVS, antennas, routing                 clean (SRAMs as black boxes; density not        sign-off drc, lvs, antenna,
                                            checked)                                        routing
bench, coverage, mutants                    12 runs and the saturate run pass; lines        sign-off bench, coverage,
                                            98.9%, branches 98.1%; mutants 30 of 30 and     mutants
                                            19 of 20
gate-level simulation                       24 of 24 runs                                   sign-off gatesim
equivalence                                 routed netlist equivalent to the RTL            sign-off equiv, own check
timing exceptions                           19, over 15,256 endpoints, each with its        exception table
                                            reason
global route overflow, router violations    93 tracks, 0                                    flow check
setup at the global routes, final           +0.028 ns, +0.070 ns                            flow check
==========================================  ==============================================  ===============================

Open items
~~~~~~~~~~

One item stands in ``signoff/pending``, under ``groute_overflow``. It is not a sign-off item: 93 tracks over the adjusted capacity before detailed routing, which the router clears with 0 violations. The extraction correlation's slew ratio, open in release 1.2, is 1.080 on r27, within the flow's 1.12.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The tagger time and its wrap bases are cleared by the tagger reset alone, and run on through a core reset (specification, Resets). After a wrap, a core reset had put every later event 2^26 units early.
- A marker that arrives while the last stored item of the deskew FIFO is a marker, and three or more items were stored in the cycle before, is written over that marker (specification, Deskew FIFO). At ``QUIET`` 1 the read side had fallen behind while it waited for merge credits, and events were dropped.
- The met5 straps run to the die's west and east edges, and the supply pins are 10 um of each strap at either edge (specification, Floorplan; integration notes, Power). The chip must join every strap at both edges.
- The bench's ``reset_core`` run wraps the tagger time before its core resets and sends an early first tag after one, and ``burst`` adds the sustained load at ``QUIET`` 1 (verification plan, Runs).
- The interface description states which registers may be written while running, the rule for bursts above the sustained load, the tagger time at the pins, and the counters that any write clears; the specification and the integration notes state the losses after a long decoder stall and what a disable, a tagger reset or a ``WINDOW`` write does (run record B04).
- The views check requires each met5 strap to run from edge to edge with one supply pin at each edge, and its fault run has 27 wrong copies.

Release 1.2
-----------

Release 1.2 is the third hand-off of the routed block ``limmat_cmb``, and the first on which every target of the requirements is met, the core clock's insertion among them. It is **signed off**: the whole sign-off run r24, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r24`` from a clean clone of commit b8ca20f with an empty build folder and an empty home folder, ended in SIGNOFF PASS with 28 checks passed (``runs/records/r24_signoff_excerpt.txt``). The RTL, the pins and the outline are those of release 1.1. The release commit differs from commit b8ca20f in documents, run records, a note of the tools, the pending list, the reason given to sign-off for the paralleled trunk stages, the continuous integration's check of their folding, which now seeds its fault on the feed stage, and the correlation, which reads the pending list and gives the clocks' skew on both extractions; the flow and the constraints are the same. Of the project's checks in r24 every one passed but the correlation, which then had no pending row for the slew ratio below; ``make views-faults`` on r24's views caught each of its 26 wrong copies. Run r25, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r25`` from a clean clone of the release commit with an empty build folder and an empty home folder, rebuilt the same layout (final DEF MD5 1e4a5f4296392df69fea25538fcc3353, as in r24) and ended in SIGNOFF PASS with 28 checks passed, r24's figures and every project check passing (``runs/records/r25_signoff_excerpt.txt``). Right after it, the release bars' run r26, ``signoff run signoff/limmat_cmb.toml --release`` on r25's build folder, ended in SIGNOFF PASS with 29 checks passed, its record check matching r25's 17 figures (``runs/records/r26_release_excerpt.txt``).

Figures
~~~~~~~

==========================================  ==============================================  ===============================
figure                                      release layout                                  source (run r24)
==========================================  ==============================================  ===============================
outline                                     die 5405.92 x 1368.16 um, 7.396 mm2, aspect     sign-off goals
                                            3.951
cells                                       76,302 logic cells after synthesis (buffers     sign-off size, placement
                                            and ties aside); 122,558 cells and 1.54 mm2
                                            placed
setup at ss, tt, ff (functional mode)       +0.218 ns, +3.017 ns, +3.383 ns                 sign-off slack
hold at ss, tt, ff (functional mode)        +0.478 ns, +0.178 ns, +0.078 ns                 sign-off slack
shift mode                                  every setup and hold item met, least hold       sign-off slack, scan hops
                                            +0.078 ns at ff; 22 chain hops through their
                                            lockup latches, least hold 0.188 ns
slew, capacitance, fanout                   every item met at every corner, both modes;     sign-off electrical
                                            worst edge 0.474 ns at ss
clock-pin slew at tt; port skew at ss       132.9 ps (limit 150 ps); 0.156 ns               sign-off clocks
core clock insertion and skew at ss         3.787 ns, 0.354 ns (limits 4.0 ns, 0.6 ns)      clock report
tagger clock insertion and skew at ss       2.535 ns, 0.247 ns (limits 3.5 ns, 0.5 ns)      clock report
core clock's stages to the channel gates    1.69 to 1.76 ns at ss against a budget of 1.69  trunk stages
                                            to 1.74 ns
flops behind regional gates                 89.0%                                           clock report
least gate enable slack                     0.804 ns                                        clock report
IR drop                                     0.027%                                          sign-off ir
power on the bench's workload               331.6 mW at tt (SRAMs estimated)                sign-off power
power by workload (tt, SRAMs by Liberty)    full 282.7 mW; every channel disabled 82.6 mW   own power workloads
                                            against 262.6 mW with the gates held open
DRC, LVS, antennas, routing                 clean (SRAMs as black boxes; density not        sign-off drc, lvs, antenna,
                                            checked)                                        routing
bench, coverage, mutants                    12 runs and the saturate run pass; lines        sign-off bench, coverage,
                                            98.9%, branches 98.1%; mutants 30 of 30 and     mutants
                                            19 of 20
gate-level simulation                       24 of 24 runs                                   sign-off gatesim
equivalence                                 routed netlist equivalent to the RTL            sign-off equiv, own check
timing exceptions                           19, over 15,256 endpoints, each with its        exception table
                                            reason
global route overflow, router violations    67 tracks, 0                                    flow check
setup at the global routes, final           +0.130 ns, +0.157 ns                            flow check
==========================================  ==============================================  ===============================

Open items
~~~~~~~~~~

Each item stands in ``signoff/pending`` under the key given. Neither is a sign-off item.

==========================  ======================================================================================
item                        figure and reason
==========================  ======================================================================================
``groute_overflow``         67 tracks over the adjusted capacity before detailed routing; the router ends with 0
                            violations
``correlation_slew_ratio``  sign-off's extraction reads ``load_slew325519/X`` at 0.474 ns where the flow's reads
                            0.419 ns, 1.131 times, against the ratio of 1.12 that the flow's slew checks allow
                            for; sign-off's electrical check passes every item
==========================  ======================================================================================

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The core clock reaches every channel gate in four clkinv_16 stages, each as long as the slew limit allows: the pin's cell, a feed stage 1.42 mm from the pin, a stage per half beside the merge gate and a line stage past each half's four gates, the merge gate on the root net (specification, Core clock; run record C08). Release 1.1 had eight stages with a boundary at every branch of the trunk.
- A tagger tree cell between the root and the leaves stands in the fence where it is placed, and the tagger's leaves are brought within 0.35 ns of the latest on the global routes (run record C08).
- The routed repair places the cells it adds on the nearest free site with the fences lifted, which ended a spread of 2 ns in final setup between trials that differed only in where the lockup latches stood (run record X02).
- The flow's slew checks and the routed repair hold edges to 0.446 ns, the 0.5 ns limit over the ratio at which sign-off's extraction reads edges above the flow's; ``make correlation`` measures that ratio, and ``make trunk-budget`` and ``make trunk-stages`` time the trunk's stages before and after layout.
- The scan chains are stitched by slab of the die, each lockup latch within 19 um of its launching flop, and no synchronizer's first stage launches a hop; the constraints lose the pair of exceptions for the tagger-to-APB hop (run record X01).

Building the release
~~~~~~~~~~~~~~~~~~~~

From a clean checkout, ``make signoff SIGNOFF_RUN=NAME`` builds the layout and runs the whole sign-off and every project check. ``make views`` writes the hand-off views into ``build/flow/views``. The tools that the project needs are listed in the README.

Between releases 1.1 and 1.2
----------------------------

These changes followed release 1.1 and were not a release of their own. The scan chains were stitched by slab (run record X01) with the clock distribution of release 1.1. The whole sign-off run r22 on that layout (commit 73ea24d) ended in SIGNOFF FAIL with 27 checks passed: the electrical check found three pins of one net of the tagger clock's tree at up to 0.5135 ns against 0.5 ns at ss, where the flow's own check had read 0.47 ns (design review C17), and the core insertion was 4.435 ns (``runs/records/r22_signoff_excerpt.txt``).

Release 1.1
-----------

Release 1.1 is the second hand-off of the routed block ``limmat_cmb``, and the first that is **signed off**. The whole sign-off run r17, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r17`` from a clean clone of commit 6ac22da with an empty build folder and an empty home folder, ended in SIGNOFF PASS with 28 checks passed. Right after it, the release bars' run r18, ``signoff run signoff/limmat_cmb.toml --release`` on r17's build folder, ended in SIGNOFF PASS with 29 checks passed, its record check matching r17's 17 figures. The release commit 78ac7a6 itself differs from commit 6ac22da in documents, run records, a note of the tools and the continuous integration's early sign-off, which now reads the stitched placement. Run r19, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r19`` from a clean clone of the release commit with an empty build folder and an empty home folder, rebuilt the same layout (final DEF MD5 c0a5d7a88faea19b2e6ef333bcbc2fa9, as in r17) and ended in SIGNOFF PASS with 28 checks passed and r17's figures (run record C07, ``runs/records/r19_signoff_excerpt.txt``). The RTL, the pins and the outline are those of release 1.0; the constraints gain one bound, for the scan hop from the tagger's tree to the APB tree.

The project's clock report still misses its core insertion target (4.712 ns against 4.0 ns), and the global routes overflow by 102 tracks before the router clears them; both stand in ``signoff/pending`` and below. The findings behind the changes are in the design review (C8 to C13) and run records C06 and C07.

Figures
~~~~~~~

==========================================  ==============================================  ===============================
figure                                      release layout                                  source (run r17)
==========================================  ==============================================  ===============================
outline                                     die 5405.92 x 1368.16 um, 7.396 mm2, aspect     sign-off goals
                                            3.951
cells                                       76,302 logic cells after synthesis (buffers     sign-off size, placement
                                            and ties aside); 127,086 cells and 1.57 mm2
                                            placed
setup at ss, tt, ff (functional mode)       +0.191 ns, +2.687 ns, +3.341 ns                 sign-off slack
hold at ss, tt, ff (functional mode)        +0.351 ns, +0.177 ns, +0.076 ns                 sign-off slack
shift mode                                  every setup and hold item met, least hold       sign-off slack, scan hops
                                            +0.043 ns at ff; 21 chain hops through their
                                            lockup latches, least hold 0.208 ns
slew, capacitance, fanout                   every item met at every corner, both modes      sign-off electrical
clock-pin slew at tt; port skew at ss       136.2 ps (limit 150 ps); 0.259 ns               sign-off clocks
core clock insertion and skew at ss         4.712 ns, 0.463 ns                              clock report
tagger clock insertion and skew at ss       2.745 ns, 0.461 ns                              clock report
flops behind regional gates                 89.0%                                           clock report
least gate enable slack                     0.776 ns                                        clock report
IR drop                                     0.034%                                          sign-off ir
power on the bench's workload               335.9 mW at tt (SRAMs estimated)                sign-off power
power by workload (tt, SRAMs by Liberty)    full 288.1 mW; every channel disabled 85.1 mW   own power workloads
                                            against 267.8 mW with the gates held open
DRC, LVS, antennas, routing                 clean (SRAMs as black boxes; density not        sign-off drc, lvs, antenna,
                                            checked)                                        routing
bench, coverage, mutants                    12 runs and the saturate run pass; lines        sign-off bench, coverage,
                                            98.9%, branches 98.1%; mutants 30 of 30 and     mutants
                                            19 of 20
gate-level simulation                       24 of 24 runs                                   sign-off gatesim
equivalence                                 routed netlist equivalent to the RTL            sign-off equiv, own check
timing exceptions                           21, over 15,254 endpoints, each with its        exception table
                                            reason
global route overflow, router violations    102 tracks, 0                                   flow check
==========================================  ==============================================  ===============================

Open items
~~~~~~~~~~

Each item stands in ``signoff/pending`` under the key given. Neither is a sign-off item.

========================  ========================================================================================
item                      figure and reason
========================  ========================================================================================
``core_clock_insertion``  4.712 ns at ss against 4.0 ns: port and feed to the root 1.39 ns, trunk half 0.88 to
                          0.94 ns, balance cells 0.23 to 0.63 ns, gates 0.43 to 0.47 ns and four-level leaf trees
                          1.43 to 1.49 ns to their registers' mean. Three distributions were built to the end and
                          all miss (run record C07)
``groute_overflow``       102 tracks over the adjusted capacity before detailed routing; the router ends with 0
                          violations
========================  ========================================================================================

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The core clock's feed and trunk stand in the gates' row, which the floorplan keeps free, and are drawn as straight met3 wires on six tracks over it; stages of 1.1 mm of three clkinv_16, each half's first stage 150 um from the root (run record C07, ``make trunk-stages``).
- The leaf trees below the nine gates and taps are built by the clock stage's own script, four levels in every tree, with delay cells that even out the leaves; the tagger tree's early leaves are delayed again on the global routes (run records C06 and C07).
- Each scan lockup latch stands beside its launching flop; the one scan hop from the tagger's tree to the APB tree carries the bound of the other crossings.
- The flow times both modes from the clock tree on, with hold repaired in shift; the scan enable's nets are repaired for slew with the enable free, and the ECO stage ends with a mend of any net still over the slew limit.
- ``make exception-table`` and ``make correlation`` account for the exceptions and correlate the flow's extraction with sign-off's, in ``make signoff`` (specification, Timing exceptions; run record C02).

Building the release
~~~~~~~~~~~~~~~~~~~~

From a clean checkout, ``make signoff SIGNOFF_RUN=NAME`` builds the layout and runs the whole sign-off and every project check; it exits with an error while the clock report misses its core insertion target. ``make views`` writes the hand-off views into ``build/flow/views``. The tools that the project needs are listed in the README.

Between releases 1.0 and 1.1
----------------------------

These changes followed release 1.0 and were not a release of their own. The flow of commit de1e597 builds the clock trees within the slew limit but for two pins: feed and trunk stages of at most 0.7 mm, tree cells over 0.25 pF on placement parasitics copied on the same input, a wide leaf's second half on a copy of its driver, delay cells at early leaves, one more round of setup and hold repair after the clock tree's hold buffers and after the diodes, six rounds of routed repair aiming 10% under the slew limit (run record C05). Its whole sign-off run r13 ended in SIGNOFF OPEN with 28 checks passed; electrical stays open on 2 clock pins over the slew limit at ss (977 in release 1.0). The core skew (0.597 ns) and the global routes' setup slack now meet their targets; the core insertion (5.26 ns against 4.0) and the global route overflow (170 tracks) stay open. The RTL, the constraints, the pins and the outline are unchanged. The README gives r13's figures, and the integration notes its clock insertion by corner, IR drop and power by workload.

Release 1.0
-----------

Release 1.0 is the first hand-off of the routed block ``limmat_cmb`` to chip integration. It is **not signed off**. The release run r11, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit e7fbc26 with an empty build folder, ran the whole sign-off under the release bars and ended in SIGNOFF FAIL: 28 checks passed, and the electrical check failed on its one listed item, since the release bars fail every open item. Without the release bars the same layout ends in SIGNOFF OPEN (run r10). The project's clock report misses its core insertion and skew targets. Every item that stays open is listed below with its figure and its reason. Runs r09, r10 and r11 built the same final DEF from clean checkouts, and their figures are the same (run record R10). The release commit differs from commit e7fbc26 in documents and run records only.

Deliverables
~~~~~~~~~~~~

================================  ===========================================================================
deliverable                       where
================================  ===========================================================================
RTL and its testbench             ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
constraints by mode               ``constraints/func.sdc``, ``constraints/shift.sdc`` and their common files
flow scripts                      synthesis, floorplan, power grid, scan, placement, stitch, clock tree,
                                  global and detailed route, routed repair, fill and extraction (``flow/``,
                                  ``tools/``), driven by the Makefile
routed layout                     ``build/flow/final.gds``, ``final.def``, ``final.odb``
hand-off views                    LEF abstract, Liberty at ss, tt and ff, netlists with and without
                                  physical cells, SPEF at each corner with its rules, SDC of both modes,
                                  scan description (``make views``, checked by ``make views-check``)
clock report                      each gate's insertion and skew, insertion at each clock port by corner,
                                  gate enable slack table (``make clock-report``)
power by workload                 six workloads with the gates working and held open (``make power``)
documents                         specification, interface, integration notes, design review,
                                  verification plan, clock report, these notes (``doc/``)
run records                       ``runs/runs.csv``, ``runs/records/``
================================  ===========================================================================

Figures
~~~~~~~

==========================================  ==============================================  ===============================
figure                                      release layout                                  source (run r10)
==========================================  ==============================================  ===============================
outline                                     die 5405.92 x 1368.16 um, 7.396 mm2, aspect     sign-off goals
                                            3.951
cells                                       76,302 logic cells after synthesis (buffers     sign-off size, placement
                                            and ties aside); 1.58 mm2 of cells placed
setup at ss, tt, ff (functional mode)       0.000 ns (a lockup latch's input, borrowing),   sign-off slack
                                            +1.277 ns, +2.418 ns
hold at ss, tt, ff (functional mode)        +0.420 ns, +0.129 ns, +0.038 ns                 sign-off slack
shift mode                                  every setup and hold item met; 21 chain hops    sign-off slack, scan hops
                                            through their lockup latches, least hold
                                            0.324 ns
clock-pin slew at tt                        112.8 ps (limit 150 ps)                         sign-off clocks
port skew at ss (core, tagger, APB)         0.241, 0.181, 0.010 ns                          sign-off clocks
core clock insertion and skew at ss         5.63 ns, 0.601 ns                               clock report
tagger clock insertion and skew at ss       3.03 ns, 0.471 ns                               clock report
flops behind regional gates                 89.0%                                           clock report
least gate enable slack                     0.756 ns                                        clock report
slew over 0.5 ns at ss                      977 pins                                        sign-off electrical
IR drop                                     0.047% (VGND), 0.040% (VPWR)                    sign-off ir
power on the bench's workload               322.8 mW at tt (SRAMs estimated)                sign-off power
power by workload (tt, SRAMs by Liberty)    full 274.6 mW; every channel disabled 75.6 mW   own power workloads
                                            against 254.1 mW with the gates held open
DRC, LVS, antennas, routing                 clean (SRAMs as black boxes; density not        sign-off drc, lvs, antenna,
                                            checked)                                        routing
bench, coverage, mutants                    12 runs and the saturate run pass; lines        sign-off bench, coverage,
                                            98.9%, branches 98.1%; mutants 30 of 30 and     mutants
                                            19 of 20
gate-level simulation                       24 of 24 runs                                   sign-off gatesim
equivalence                                 routed netlist equivalent to the RTL            sign-off equiv, own check
global route overflow, router violations    177 tracks, 0                                   flow check
==========================================  ==============================================  ===============================

Open items
~~~~~~~~~~

Each item stands in ``signoff/pending`` under the key given.

================================  ================================================================================
item                              figure and reason
================================  ================================================================================
``limmat_cmb:electrical:slew/*``  977 pins over the 0.5 ns slew limit at ss in both modes, worst 0.745 ns, on 32
                                  clock nets: each of 29 leaf-level nets is driven by one clkinv_16 over 16 to 44
                                  leaf drivers that the clock stage moved to their registers, and the feed's
                                  three stage outputs reach the trunk's inputs at 1.4 mm a stage. Attempts in run
                                  record C03 (r07j, r07o and r08, r07u, r08b)
``core_clock_insertion``          5.63 ns at ss against 4.0 ns: feed and trunk at 0.5 ns/mm routed, leaf trees of
                                  four to six levels (1.5 to 2.2 ns), balancing cells up to 1.2 ns (run record
                                  C03, eleven attempts)
``core_clock_skew``               0.601 ns at ss against 0.6 ns, between the merge region's earliest registers
                                  and channel 4's tap
``groute_overflow``               177 tracks over the adjusted capacity before detailed routing, in the north
                                  band beside the output SRAMs and in the south band by the tagger region; the
                                  router ends with 0 violations
``groute_setup_slack``            -0.013 ns of setup on the global routes, which the routed repair closes on
                                  maximum-RC extraction
================================  ================================================================================

Changes since the first full routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each corner is extracted with the kit's rules for it, in the final stage, the routed repair and every report; the flow's slacks agree with sign-off's to within 0.05 ns (run record C02).
- The core clock's trunk is held to met3 and met4 and routed first, built of paired clkinv_16 stages, and the tree builder's cells are moved out of the channels into their fences (run record C03).
- The clock report reads insertion and skew without derates, at every corner, with the gate enable table (run record C04).
- The shift mode times every chain hop between clock trees through its lockup latch; the clock-to-clock hold exceptions are gone (run record X01).
- A run drives a channel's background count to saturation, which the mutant of its saturation value now fails (run record B03).
- The regional gates' saving is measured by workload (run record W01), and the hand-off views are checked against the layout (run record V01).
- The equivalence check reads each group of the trunk's paired inverters as one cell, and refuses any group that is not an exact copy (``make fold-fault``).
- ``make slew-nets`` groups the pins over the slew limit at ss by the net that feeds them, on the flow's maximum-RC extraction.
- ``make signoff SIGNOFF_ARGS=--release`` runs the whole sign-off under the release bars.

Building the release
~~~~~~~~~~~~~~~~~~~~

From a clean checkout, ``make signoff`` builds the layout and runs the whole sign-off and every project check; it exits with an error while the clock report misses its two targets, and with SIGNOFF_ARGS=--release also while any sign-off item is open. ``make views`` writes the hand-off views into ``build/flow/views``. The tools that the project needs are listed in the README.
