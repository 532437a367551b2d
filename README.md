# Limmat-CMB

Limmat-CMB is the eight-channel SNR-weighted PPM combiner of a ground-station optical downlink receiver. It takes time-tagged photon events from eight telescope channels on the tagger clock, places them on the 16-ary PPM slot grid, removes each channel's tracked path delay, weights every photon by its channel's Poisson signal-to-background weight, merges the channels in time order and sums the weights into sixteen slot metrics per symbol, which it sends to the PPM decoder over a 64-bit valid/ready link. It is one flat block, `limmat_cmb`, in sky130hd at 106 MHz, with ten 512x32 SRAMs in a 4:1 strip.

![Routed layout, signal metals met1 to met4 (run r27, commit 5e77468)](doc/layout.png)

The routed layout of run r27: the row of ten turned SRAMs, the channels' write sides in the south band below it, their read sides, trackers and estimators in the north band above it, the merge and output region in the middle, and the core clock's feed and trunk drawn on straight met3 tracks along the gates' row in the north band.

![Placement by region and fence, with the core clock's feed and trunk (red), the nine regional gates (black) and the clkbuf_16 and clkinv_16 tree drivers (cyan), run r27](doc/plan.png)

## Status

Release 1.3 (doc/release_notes.rst) is **signed off** on the layout of run r27: `make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r27` from a clean clone of commit 5e77468 with an empty build folder and an empty home folder (2:00:02 h:mm:ss) ended in SIGNOFF PASS with 28 checks passed (`runs/records/r27_signoff_excerpt.txt`), and every target of the requirements is met on it. The release bars' run r28, `signoff run signoff/limmat_cmb.toml --release` on r27's build folder (1:30:52), ended in SIGNOFF PASS with 29 checks passed, its record check matching r27's 17 figures (`runs/records/r28_release_excerpt.txt`). Of the project's checks in r27 every one passed but the views check of commit 5e77468, which still took each met5 strap for a whole supply pin; the views check of commit b42c851, which the release carries, passes on r27's views. Release 1.2 (commit 0b95cae, layout r24) stays signed off as before, with the faults below. The commits after release 1.3 change documents and one comment of the RTL; the flow of commit be8a5e4 gives r27's final DEF bit for bit (trial n4), so r27's figures stand for them.

Release 1.3 mends three faults of release 1.2 (run record F02):

- A core reset cleared the tagger time, so after a wrap of the 26-bit tag every later event lay 2^26 units early, and a first tag ahead of the tagger time moved the markers with it. The tagger time is now cleared by the tagger reset alone (specification, Resets).
- At `QUIET` 1 the deskew FIFO's read side was 94% busy, so a wait for a merge credit let it fall behind until events were dropped. A marker now takes the place of the last stored marker when three or more items were stored in the cycle before (specification, Deskew FIFO), and the sustained load at `QUIET` 1, the value that writes the most markers, loses nothing.
- The grid's supply pins covered every met5 strap, so the static IR drop assumed an ideal supply over the whole grid, which the chip could not reach. The straps now run to the die's west and east edges, and the supply pins are their ends there. The drop with the supply at those pins alone is 2.36% on `VPWR` and 2.32% on `VGND`, within the block's share of 2.4% of the 3% limit; the chip's drop up to the pins must stay within the other 0.6% (integration notes, Power).

The bench's `reset_core` and `burst` runs now cover the first two, and each failed on the RTL of release 1.2. The documents state the quasi-static registers, the limits on bursts and decoder stalls, and what a disable, a tagger reset or a `WINDOW` write does (interface description, specification and integration notes; run records B04 and B05). The burst rule admits the sustained load at every channel count from 4 to 9 and is reckoned with the core cycles of a symbol at the chip's actual clocks (run record B05).

One item stays open on r27, in `signoff/pending` with its figure and its cause: 93 tracks of global-route overflow before detailed routing, which the router clears (0 violations). The correlation's slew ratio, open on r24, is 1.080 on r27, within the flow's 1.12. A probe found one weakness that no target covers: the sustained load on four channels of one half alone, whose root input then carries one item a cycle, loses no event but leaves the accumulator falling behind real time (run record F02).

What is closed on r27 besides the sign-off checks: the core clock's insertion and skew, the tagger clock's insertion and skew, the gate enables' slack in both modes, every stage slack of the flow, no pin over the flow's slew limit, the chain hops in shift through their lockup latches, the scan shift and reset simulations, equivalence of the routed netlist with the RTL, the hand-off views and their check, the exception table against sign-off's count, the trunk's stages against their budget, and the slew ratio of the flow's extraction against sign-off's.

The outline is that of the RTL freeze at commit 749839d (run record F01): a core of 5385.68 x 1346.40 um and a die of 5405.92 x 1368.16 um (7.40 mm2), 1,140,803 um2 of standard cells with the scan flops in and 2,845,385 um2 of SRAMs at 54.97% starting utilization. The RTL has since changed in the tagger time's reset and the deskew FIFO (commits 4542541, 309539f and fd58b87), which added 160 core-clock flops (clock report); the floorplan check reads 55.03% starting utilization on r27.

## Targets and results

Figures are from run r27 (`make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=r27` from a clean clone of commit 5e77468 with an empty build folder: the flow to GDS, the whole sign-off run, which wrote its figures to `runs/signoff.csv`, and the project's own checks), unless the row names another run; release 1.2's figures (run r24) are in its release notes. "Sign-off" means the machine's sign-off command; "clock report" the project's own clock report on the routed database with the final extraction of each corner (maximum RC at ss, nominal at tt, minimum at ff), without derates. The SRAMs have typical timing only, so every figure on a path through them is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| sustained events merged per 1000 core cycles | at least 1000 | 1092 | sign-off bench | met |
| bench runs, coverage, mutants | all pass; 90%; 85% and 70% | 12 of 12 runs and the saturate run; lines 98.9%, branches 98.1%; 30 of 30 and 19 of 20 (survivor: a tracker's `filter_done` stuck at 0, run record B03) | sign-off bench, coverage, mutants | met |
| bench on the synthesized and final netlists | passes | 24 of 24 runs | sign-off gatesim | met |
| setup at ss_100C_1v60, 5% OCV, 0.28 ns uncertainty | no negative slack | +0.270 ns in the functional mode, +2.718 ns at tt, +3.378 ns at ff; shift mode +15.542 ns at ss | sign-off slack | met |
| hold at ss, tt and ff, both modes | no negative slack | +0.519 ns at ss, +0.200 ns at tt, +0.091 ns at ff in the functional mode; +0.452, +0.181 and +0.088 ns in shift | sign-off slack | met |
| shift-mode chain hops between clock trees | timed, met | 22 hops through their lockup latches, each latch within 21 um of its launching flop; least hold 0.182 ns, least setup 15.577 ns (ss and ff); no clock-to-clock exception | scan hops | met |
| regional gate enables, every corner and mode | no negative slack | least 0.789 ns (hold at ff) | clock report | met |
| core clock insertion (ss) | at most 4.0 ns | 3.764 ns (3.819 ns on sign-off's extraction) | clock report, correlation | met |
| core clock skew, gated and ungated | at most 0.6 ns | 0.364 ns (0.414 ns on sign-off's extraction) | clock report, correlation | met |
| tagger clock insertion, skew (ss) | at most 3.5 ns, 0.5 ns | 2.395 ns, 0.304 ns (2.448 ns and 0.298 ns on sign-off's extraction) | clock report, correlation | met |
| core-clock flops behind regional gates | at least 75% | 89.1% (15,319 of 17,200) | clock report | met |
| clock-pin slew at typical; port skew | at most 150 ps; 0.5 ns | 130.2 ps; 0.217 ns at ss | sign-off clocks | met |
| slew, capacitance, fanout | Liberty and SDC limits | every item met at every corner in both modes; worst edge 0.376 ns at ss, at an SRAM address pin | sign-off electrical | met |
| die area, aspect | 7.39 to 7.40 mm2; 3.95 to 4.05 | 7.396 mm2; 3.951 (die 5405.92 x 1368.16 um) | sign-off goals | met |
| SRAM row, orientation, keep-outs, pins by edge and order, layers | as planned | every check passes | floorplan check | met |
| scan chains, balance | ten, within 10% | ten of 2456 to 2457 flops, one slab of the die each, 22 lockup latches | stitch check, views check | met |
| scan shift simulation through every chain | passes | SCAN PASS on the stitched and routed netlists | scan shift | met |
| four-state reset simulation | no unknown control output | XCHECK PASS | reset X check on the RTL | met |
| equivalence of the routed netlist and the RTL | proved | EQUIVALENT (also sign-off equiv and rtl) | equivalence check, sign-off | met |
| clock-domain crossings | every one listed and of its scheme | 11 of 11 items | sign-off crossings | met |
| port budgets in the constraints | as the specification's | 22 of 22 items | sign-off sdc | met |
| timing exceptions accounted for | each with its endpoints and reason | 19 exceptions over 15,256 endpoints, equal to sign-off's count (specification, Timing exceptions) | exception table | met |
| flow's extraction against sign-off's | slack within 0.05 ns, clocks within 2.5%; edges within the flow's slew ratio of 1.12 | setup at ss 0.200 ns low in the flow (safe side), at ff 0.055 ns low, at tt within 10 ps; hold within 30 ps at every corner; core clock's mean within 1.8%, its latest register 1.4 to 2.5% early, its skew 0.051 ns (12%) low; the tagger clock 2.1% early at its latest register; edges of 0.4 ns or more up to 1.080 times the flow's | correlation | partly met |
| global route overflow | none | 93 tracks over the adjusted capacity | flow check | miss |
| setup and hold on the global routes | no negative slack | +0.028 ns, +0.047 ns | flow check | met |
| router violations, antennas, opens | none | 0, 0, 0 | flow check, sign-off routing and antenna | met |
| static IR drop, each rail | at most 3% with the chip's drop up to the pins; the block's share 2.4%, leaving 0.6% (10.8 mV) for the chip's | 2.36% (42.5 mV) on VPWR, 2.32% (41.8 mV) on VGND, with the supply at the met5 pins on the die's west and east edges alone | sign-off ir | met (block's share) |
| DRC, LVS | clean | DRC clean (SRAMs as black boxes, density not checked); LVS clean, SRAMs as black boxes | sign-off drc and lvs | met |
| hand-off views | each checked against the layout and sign-off timing | every check passes with the views check of commit b42c851 (run on r27's views); each of the 27 wrong copies is caught (`make views-faults` on trial n3's views, whose layout is r27's bit for bit) | views check | met |

Power at typical on the sustained workload is 331.4 mW in sign-off (with the stated 5 mW for each SRAM). The project's own power runs on six workloads (doc/integration.rst, Power) give 283.5 mW with all eight channels busy, 154.0 mW with every channel enabled but dark, and 82.0 mW with every channel disabled, against 263.3 mW with the gates held open (run r27). The SRAMs' share comes from their Liberty figures and the stated 5 mW each, so it is an estimate.

## Building and testing

The test command is

    signoff run signoff/limmat_cmb.toml --only lock,design,bench

which `make bench` runs with coverage and mutants.

| command | what it does |
|---|---|
| `make` | the flow at full size into `build/flow`: synthesis, floorplan, power grid, scan swap, placement, scan stitch, clock tree, global and detailed route, routed repair on extracted wires, fill, extraction at three corners, GDS |
| `make ci` | what continuous integration runs (`.ci/run`): the bench with coverage and mutants, the flow to GDS, the floorplan and scan check, the stage slack, overflow, router and routed slew check against `signoff/pending`, the early sign-off on the placed and stitched DEF, the scan shift and reset simulations, the equivalence of the routed netlist with the RTL, the shift-mode chain hops and the hand-off views' check |
| `make signoff SIGNOFF_RUN=...` | the flow, the whole sign-off run, and then every project check on the routed layout: flow check, views and their check, chain hops, power by workload, plan pictures, scan shift and reset simulations, trunk budget and stages, exception table, correlation, equivalence, and the clock report at the clock tree and on the routed layout. Every step runs, and the target fails if any failed; a check that reads `signoff/pending` passes an item listed there as open |
| `make views`, `make views-check`, `make views-faults` | the hand-off views; their check against the layout and the sign-off timing; the check run on 27 wrong copies, each of which it must catch |
| `make clock-report CLOCK_DB=... CLOCK_REPORTS=...` | the clock report of a layout database (doc/clock_report.rst) |
| `make trunk-budget`, `make trunk-stages` | the planned stages of the core clock's feed and trunk timed at ss, tt and ff on drawn wires of the measured capacitance; the routed stages on the final extraction of each corner, printed beside the budget |
| `make exception-table EXCEPTION_RUN=...` | the endpoints that each timing exception covers at ss in each mode, against sign-off's record in `runs/signoff.csv`; it fails when a count differs or can't be made |
| `make correlation CORR_RUN=...` | the flow's extraction against sign-off's on a routed layout, as in run record C02: slacks, clock arrivals and skews at ss, tt and ff on both extractions beside sign-off's own figures, and the ratio of their edges near the slew limit, for the final layout and sign-off's run on it unless the `CORR_*` variables name other files; it fails when an input, a session or a figure is missing, or when the measured ratio exceeds the flow's and is not listed in `signoff/pending` |
| `make power` | power of the routed netlist at typical under six workloads, with the gates working and held open |
| `make scan-hops` | hold and setup of every chain hop between clock trees in shift mode |
| `make slew-nets`, `make path-report PATH_FROM=... PATH_TO=...` | the pins over the flow's slew limit (0.5 ns over the ratio of 1.12) at ss by the net that feeds them, failing if there are any; one path at ss with its clock tree expanded |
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
| doc/release_notes.rst | releases 1.3, 1.2, 1.1 and 1.0: deliverables, figures and open items |
| runs/runs.csv, runs/records/ | the table of runs and a record of each run that decided something |

![Global-route congestion of run r27: the gcells over capacity, 93 tracks in all, shaded from one track over (light orange) to more than six (dark red)](doc/congestion.png)

## Size

CHANNELS is 8. The first synthesis gave 72,903 cells at 8 channels and 85,561 at 9 (run record S01); with module borders kept, synthesis now gives 77,016 cells at 8 (sign-off size, run r27), and the placed design after the clock tree holds 113,987 cells besides taps and end caps (run r02). By the synthesized count 9 channels would come nearest 85,000 cells, and by the placed count about 6. CHANNELS stays at 8, the plan's value, because the requirements put ten SRAMs in the block and the floorplan, the clock trunk (four channel gates a side) and the pin order are laid out for eight channels; with 9 the SRAM row would need eleven SRAMs and a wider outline. This departs from sizing by the cell count alone.
