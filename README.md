# Limmat-CMB

Limmat-CMB is the eight-channel SNR-weighted PPM combiner of a ground-station optical downlink receiver. It takes time-tagged photon events from eight telescope channels on the tagger clock, places them on the 16-ary PPM slot grid, removes each channel's tracked path delay, weights every photon by its channel's Poisson signal-to-background weight, merges the channels in time order and sums the weights into sixteen slot metrics per symbol, which it sends to the PPM decoder over a 64-bit valid/ready link. It is one flat block, `limmat_cmb`, in sky130hd at 106 MHz, with ten 512x32 SRAMs in a 4:1 strip.

![Routed layout, signal metals met1 to met4 (run r22, commit 73ea24d)](doc/layout.png)

The routed layout of run r22: the row of ten turned SRAMs, the channels' write sides in the south band below it, their read sides, trackers and estimators in the north band above it, the merge and output region in the middle, and the core clock's feed and trunk drawn on straight met3 tracks along the gates' row in the north band.

![Placement by region and fence, with the core clock's feed and trunk (red), the nine regional gates (black) and the clkbuf_16 and clkinv_16 tree drivers (cyan), run r22](doc/plan.png)

## Status

Release 1.1 (commit 78ac7a6, doc/release_notes.rst) is **signed off** on the layout of run r17: the whole sign-off run r17, `make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r17` from a clean clone of commit 6ac22da with an empty build folder and an empty home folder, ended in SIGNOFF PASS with 28 checks passed (`runs/records/r17_signoff_excerpt.txt`); the release bars' run r18 on the same build folder passed 29 checks; and run r19, the same `make signoff` from a clean clone of the release commit itself, rebuilt the identical layout (the same final DEF MD5 sum) and passed 28 checks with r17's figures (`runs/records/r19_signoff_excerpt.txt`).

Since release 1.1 the scan chains are stitched anew (run record X01, Chains after release 1.1): each chain takes one slab of the die, every hop between clock trees runs between neighbouring flops (4.1 to 69.4 um from latch to receiving flop, where release 1.1 had up to 6.3 mm), each lockup latch stands within 19 um of its launching flop, and no synchronizer's first stage launches a hop. The ECO stage's slew mend also sizes combinational drivers and places what it changes on the nearest free site. The RTL, the pins, the outline and the clock distribution are those of release 1.1. The layout of main is that of run r22, `make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r22` from a clean clone of commit 73ea24d with an empty build folder and an empty home folder (1:21:20 h:mm:ss): **SIGNOFF FAIL**, 27 checks passed, the electrical check failed on three clock pins of the tagger's tree (`runs/records/r22_signoff_excerpt.txt`). Main is therefore not signed off; release 1.1 is. Its first run, r20 on commit fb26d49, failed sign-off's crossing check, where four synchronizer first stages launched hops into lockup latches; the stitch now keeps hops off them.

Four items stay open on r22, each in `signoff/pending` with its figure and its cause:

- sign-off's electrical check: three pins of one net of the tagger clock's tree at up to 0.5135 ns against the 0.5 ns slew limit at ss, in both modes (the flow's own check read 0.47 ns); the ECO stage's mend would move the net's clkbuf_16 to the centre of its loads, which lies outside its fence (design review C17);
- core clock insertion 4.435 ns at ss against the plan's 4.0 ns (the clock report; 4.712 ns on r17). Three distributions were built to the end: the router's trunk with the tree builder's leaves (runs r06 to r13), the trunk drawn on its own met3 tracks with the tree builder's leaves, and the drawn trunk with leaf trees built by the clock stage's own script, which the flow keeps (run records C03, C05, C06 and C07);
- 81 tracks of global-route overflow before detailed routing, which the router clears (0 violations);
- setup at the global routes, -0.314 ns on the estimate, which the routed repair brings to +0.122 ns at the final stage.

What is closed on r22 besides the sign-off checks that passed: the core clock's skew, the tagger clock's insertion and skew, the gate enables' slack in both modes, the flow's other stage slacks, the chain hops in shift through their lockup latches, the scan shift and reset simulations, equivalence of the routed netlist with the RTL, the hand-off views and their check, and the exception table against sign-off's count. The correlation of the flow's extraction with sign-off's was repeated on r22 by `make signoff`; run record C02 holds the one on r17.

The RTL is frozen at commit 749839d (run record F01): a core of 5385.68 x 1346.40 um and a die of 5405.92 x 1368.16 um (7.40 mm2), 1,140,803 um2 of standard cells with the scan flops in and 2,845,385 um2 of SRAMs at 54.97% starting utilization.

## Targets and results

Figures are from run r22 (`make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r22` from a clean clone of commit 73ea24d with an empty build folder: the flow to GDS, the whole sign-off run, which wrote its figures to `runs/signoff.csv`, and the project's own checks), unless the row names another run; release 1.1's figures (run r17) are in its release notes. "Sign-off" means the machine's sign-off command; "clock report" the project's own clock report on the routed database with the final extraction of each corner (maximum RC at ss, nominal at tt, minimum at ff), without derates. The SRAMs have typical timing only, so every figure on a path through them is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| sustained events merged per 1000 core cycles | at least 1000 | 1092 | sign-off bench | met |
| bench runs, coverage, mutants | all pass; 90%; 85% and 70% | 12 of 12 runs and the saturate run; lines 98.9%, branches 98.1%; 30 of 30 and 19 of 20 (survivor: a tracker's `filter_done` stuck at 0, run record B03) | sign-off bench, coverage, mutants | met |
| bench on the synthesized and final netlists | passes | 24 of 24 runs | sign-off gatesim | met |
| setup at ss_100C_1v60, 5% OCV, 0.28 ns uncertainty | no negative slack | +0.234 ns in the functional mode, +2.864 ns at tt, +3.328 ns at ff; shift mode +14.957 ns at ss | sign-off slack | met |
| hold at ss, tt and ff, both modes | no negative slack | +0.383 ns at ss, +0.178 ns at tt, +0.078 ns at ff in the functional mode; +0.478, +0.178 and +0.078 ns in shift | sign-off slack | met |
| shift-mode chain hops between clock trees | timed, met | 22 hops through their lockup latches, each latch within 19 um of its launching flop; least hold 0.168 ns, least setup 15.007 ns (ss and ff); no clock-to-clock exception | scan hops | met |
| regional gate enables, every corner and mode | no negative slack | least 0.757 ns | clock report | met |
| core clock insertion (ss) | at most 4.0 ns | 4.435 ns (4.237 ns at the clock tree) | clock report | miss |
| core clock skew, gated and ungated | at most 0.6 ns | 0.469 ns (0.335 ns at the clock tree) | clock report | met |
| tagger clock insertion, skew (ss) | at most 3.5 ns, 0.5 ns | 3.096 ns, 0.491 ns (0.773 ns at the clock tree) | clock report | met |
| core-clock flops behind regional gates | at least 75% | 89.0% (15,159 of 17,040) | clock report | met |
| clock-pin slew at typical; port skew | at most 150 ps; 0.5 ns | 134.6 ps; 0.423 ns at ss | sign-off clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | 3 pins over the 0.5 ns slew limit at ss in both modes, on one net of the tagger clock's tree (worst 0.5135 ns at clkbuf_3_2_0_tag_clk/A); every other item met at every corner | sign-off electrical | miss |
| die area, aspect | 7.39 to 7.40 mm2; 3.95 to 4.05 | 7.396 mm2; 3.951 (die 5405.92 x 1368.16 um) | sign-off goals | met |
| SRAM row, orientation, keep-outs, pins by edge and order, layers | as planned | every check passes | floorplan check | met |
| scan chains, balance | ten, within 10% | ten of 2440 to 2441 flops, one slab of the die each, 22 lockup latches | stitch check, views check | met |
| scan shift simulation through every chain | passes | SCAN PASS on the stitched and routed netlists | scan shift | met |
| four-state reset simulation | no unknown control output | XCHECK PASS | reset X check on the RTL | met |
| equivalence of the routed netlist and the RTL | proved | EQUIVALENT (also sign-off equiv and rtl) | equivalence check, sign-off | met |
| clock-domain crossings | every one listed and of its scheme | 11 of 11 items | sign-off crossings | met |
| port budgets in the constraints | as the specification's | 22 of 22 items | sign-off sdc | met |
| timing exceptions accounted for | each with its endpoints and reason | 19 exceptions over 15,256 endpoints, equal to sign-off's count (specification, Timing exceptions) | exception table | met |
| flow's extraction against sign-off's | slack within 0.05 ns, clocks within 2.5% | setup at ss 0.112 ns low in the flow (safe side), at tt and ff 0.07 to 0.09 ns low; hold within 5 ps at tt and ff, 0.086 ns high at ss; core clock within 2.6%, the tagger clock 5.0% early at its latest register (run r22; run record C02 holds r17's) | correlation | partly met |
| global route overflow | none | 81 tracks over the adjusted capacity | flow check | miss |
| setup and hold on the global routes | no negative slack | -0.314 ns, +0.075 ns | flow check | miss |
| router violations, antennas, opens | none | 0, 0, 0 | flow check, sign-off routing and antenna | met |
| static IR drop, each rail | at most 3% | 0.042%, ideal supplies on the met5 pins | sign-off ir | met |
| DRC, LVS | clean | DRC clean (SRAMs as black boxes, density not checked); LVS clean, SRAMs as black boxes | sign-off drc and lvs | met |
| hand-off views | each checked against the layout and sign-off timing | every check passes; the 26 wrong copies were last run on the release layout (run r09) | views check | met |

Power at typical on the sustained workload is 334.6 mW in sign-off (with the stated 5 mW for each SRAM). The project's own power runs on six workloads (doc/integration.rst, Power) give 286.5 mW with all eight channels busy, 157.9 mW with every channel enabled but dark, and 85.8 mW with every channel disabled, against 266.4 mW with the gates held open (run r22). The SRAMs' share comes from their Liberty figures and the stated 5 mW each, so it is an estimate.

## Building and testing

The test command is

    signoff run signoff/limmat_cmb.toml --only lock,design,bench

which `make bench` runs with coverage and mutants.

| command | what it does |
|---|---|
| `make` | the flow at full size into `build/flow`: synthesis, floorplan, power grid, scan swap, placement, scan stitch, clock tree, global and detailed route, routed repair on extracted wires, fill, extraction at three corners, GDS |
| `make ci` | what continuous integration runs (`.ci/run`): the bench with coverage and mutants, the flow to GDS, the floorplan and scan check, the stage slack, overflow and router check against `signoff/pending`, the early sign-off on the placed and stitched DEF, the scan shift and reset simulations, the equivalence of the routed netlist with the RTL, the shift-mode chain hops and the hand-off views' check |
| `make signoff SIGNOFF_RUN=...` | the flow, the whole sign-off run, and then every project check on the routed layout: flow check, views and their check, chain hops, power by workload, plan pictures, scan shift and reset simulations, trunk stages, exception table, correlation, equivalence, and the clock report at the clock tree and on the routed layout. Every step runs; the target fails if any failed, and it fails now because the clock report misses its core insertion target and, on r22, sign-off's electrical check fails |
| `make views`, `make views-check`, `make views-faults` | the hand-off views; their check against the layout and the sign-off timing; the check run on 26 wrong copies, each of which it must catch |
| `make clock-report CLOCK_DB=... CLOCK_REPORTS=...` | the clock report of a layout database (doc/clock_report.rst) |
| `make trunk-stages` | each stage of the core clock's feed and trunk at ss: length, delay and delay per mm routed beside the placement estimate, and the edge at its far end |
| `make exception-table EXCEPTION_RUN=...` | the endpoints that each timing exception covers at ss in each mode, against sign-off's record in `runs/signoff.csv`; it fails when a count differs or can't be made |
| `make correlation CORR_RUN=...` | the flow's extraction against sign-off's on a routed layout, as in run record C02: slacks and clock arrivals at ss, tt and ff on both extractions beside sign-off's own figures, for the final layout and sign-off's run on it unless the `CORR_*` variables name other files; it fails when an input, a session or a figure is missing |
| `make power` | power of the routed netlist at typical under six workloads, with the gates working and held open |
| `make scan-hops` | hold and setup of every chain hop between clock trees in shift mode |
| `make slew-nets`, `make path-report PATH_FROM=... PATH_TO=...` | the pins over the slew limit at ss by the net that feeds them; one path at ss with its clock tree expanded |
| `make picture`, `make plan-pictures`, `make pin-table RUN=...` | the layout picture, the placement and congestion pictures, and the pin table of the integration notes |

Each stage reruns only when the content of its inputs changes. The project needs the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS signs the block off), the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, KLayout's Python module in `$PYTHON_EXE`, Verilator 5 and Python 3.11. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are given in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| doc/specification.rst | the design: units, formats, rules, clocks and the core clock's budget, resets, floorplan |
| doc/interface.rst | ports, registers, and what is seen at them |
| doc/integration.rst | pins, clock insertion by corner, budgets, resets, scan, power, views and known misses for chip integration |
| doc/design_review.rst | review findings and the tests and runs that cover them |
| doc/verification.rst | reference model, testbench runs and assertions |
| doc/clock_report.rst | what the clock report measures and how |
| doc/release_notes.rst | releases 1.1 and 1.0, and what changed after 1.1: deliverables, figures and open items |
| runs/runs.csv, runs/records/ | the table of runs and a record of each run that decided something |

![Global-route congestion of run r22: the gcells over capacity, 81 tracks in all, shaded from one track over (light orange) to more than six (dark red)](doc/congestion.png)

## Size

CHANNELS is 8. The first synthesis gave 72,903 cells at 8 channels and 85,561 at 9 (run record S01); with module borders kept, synthesis now gives 77,072 cells at 8 (sign-off size), and the placed design after the clock tree holds 113,987 cells besides taps and end caps (run r02). By the synthesized count 9 channels would come nearest 85,000 cells, and by the placed count about 6. CHANNELS stays at 8, the plan's value, because the requirements put ten SRAMs in the block and the floorplan, the clock trunk (four channel gates a side) and the pin order are laid out for eight channels; with 9 the SRAM row would need eleven SRAMs and a wider outline. This departs from sizing by the cell count alone.
