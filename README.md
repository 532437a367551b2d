# Limmat-CMB

Limmat-CMB is the eight-channel SNR-weighted PPM combiner of a ground-station optical downlink receiver. It takes time-tagged photon events from eight telescope channels on the tagger clock, places them on the 16-ary PPM slot grid, removes each channel's tracked path delay, weights every photon by its channel's Poisson signal-to-background weight, merges the channels in time order and sums the weights into sixteen slot metrics per symbol, which it sends to the PPM decoder over a 64-bit valid/ready link. It is one flat block, `limmat_cmb`, in sky130hd at 106 MHz, with ten 512x32 SRAMs in a 4:1 strip.

![Routed layout, signal metals met1 to met4 (run r06)](doc/layout.png)

The picture shows the routed layout of run r06 (commit 87c7dbb; it differs from that of run r05 only in the routed repair's buffers): the row of ten turned SRAMs, the channels' write sides in the south band below it, their read sides, trackers and estimators in the north band above it, and the merge and output region in the middle.

## Status

The block is **not signed off**. The whole sign-off run on the routed layout of run r06 (commit 87c7dbb, run record R06) ended in SIGNOFF OPEN (not signed off): 27 checks passed, DRC and LVS among them, and two stay open on items listed as pending; the slack check is open on two setup endpoints at the slow corner in the functional mode (-0.067 ns, channel 3's deskew read pointer), and the electrical check on 16 pins of the merge region's clock tree over the slew limit. The run before it, r05 (commit 407e86d, run record R05), had also failed a tagger input's hold by 0.332 ns, which the routed repair of r06 mends. Every item that still fails stands in `signoff/pending` with its figure, and the project's own checks' misses stand there under keys of their own. The RTL is frozen at commit 749839d (run record F01): the outline is fixed at a core of 5385.68 x 1346.40 um (7.25 mm2) and a die of 5405.92 x 1368.16 um (7.40 mm2), from 1,140,803 um2 of standard cells with the scan flops in and 2,845,385 um2 of SRAMs at 54.97% starting utilization. The open items lie in the clock structure and the layout.

## Targets and results

Figures are from run r06 (commit 87c7dbb: routed, repaired on extracted wires, filled, GDS, and the whole sign-off run on it) unless the row names another run. "Sign-off" means the machine's sign-off command; "clock report" the project's own clock report on the routed database with the flow's final SPEF. The SRAMs have typical timing only, so every figure on a path through them is an estimate.

| target | limit | measured | source | state |
|---|---|---|---|---|
| sustained events merged per 1000 core cycles | at least 1000 | 1092 | bench (sign-off, r06) | met |
| bench runs, coverage, mutants | all pass; 90%; 85% and 70% | 12 of 12; lines 98.9%, branches 97.6%; 29 of 30 and 19 of 20 | sign-off, r06 | met |
| bench on the synthesized and final netlists | passes | 24 of 24 runs | sign-off gatesim, r06 | met |
| setup at ss_100C_1v60, 5% OCV, 0.28 ns uncertainty | no negative slack | -0.067 ns in the functional mode (2 of 63,823 endpoints, channel 3 deskew read pointer); +1.60 ns at tt; shift mode met | sign-off slack, r06 | miss |
| hold at ss, tt and ff, both modes | no negative slack | +0.118 ns at ss, +0.065 ns at tt, +0.008 ns at ff in the functional mode; shift mode met (r05: -0.332 ns at a tagger input, mended by the routed repair's margin) | sign-off slack, r06 | met |
| core clock insertion (ss) | at most 4.0 ns | 6.62 ns (5.73 ns at the clock tree) | clock report, r06 | miss |
| core clock skew, gated and ungated | at most 0.6 ns | 0.84 ns (0.54 ns at the clock tree) | clock report, r06 | miss |
| tagger clock insertion, skew (ss) | at most 3.5 ns, 0.5 ns | 3.26 ns, 0.509 ns (0.36 ns at the clock tree) | clock report, r06 | skew missed |
| core-clock flops behind regional gates | at least 75% | 89.0% (15,159 of 17,040) | clock report, r06 | met |
| clock-pin slew at typical | at most 150 ps | 122.0 ps worst, 0 of 24,425 pins over | sign-off clocks, r06 | met |
| slew, capacitance, fanout | Liberty and SDC limits | 16 pins at ss over 0.5 ns, worst 0.811 ns, and 1 at tt, on the merge region's clock tree; capacitance and fanout met | sign-off electrical, r06 | miss |
| outline aspect, starting utilization | 4:1, 55% | 4.0001, 54.97% (core 5385.7 x 1346.4 um, die 5405.9 x 1368.2 um) | floorplan check, r06 | met |
| SRAM row, orientation, keep-outs, pins by edge and order, layers | as planned | every check passes | floorplan check, r06 | met |
| scan chains, balance | ten, within 10% | ten of 2440 to 2441 flops, 21 lockup latches | stitch and floorplan check, r06 | met |
| scan shift simulation through every chain | passes | SCAN PASS on the routed netlist | scan shift, r06 | met |
| four-state reset simulation | no unknown control output | XCHECK PASS | reset X check on the RTL, commit 407e86d | met |
| equivalence of the routed netlist and the RTL | proved | EQUIVALENT (also sign-off equiv and rtl) | equivalence check and sign-off, r06 | met |
| clock-domain crossings | every one listed and of its scheme | 11 of 11 items | sign-off crossings, r06 | met |
| port budgets in the constraints | as the specification's | 22 of 22 items | sign-off sdc, r06 | met |
| global route overflow | none | 441 tracks over the adjusted capacity, none short of tracks | flow check, r06 | miss |
| router violations, antennas, opens | none | 0, 0, 0 | flow check and sign-off routing and antenna, r06 | met |
| static IR drop, each rail | at most 3% | 0.044% (ideal supplies on the met5 pins) | sign-off ir, r06 | met |
| DRC, LVS | clean | DRC clean (236 rules; SRAMs as black boxes, density not checked); LVS clean, SRAMs as black boxes | sign-off drc and lvs, r06 | met |

Power on the sustained workload is 358 mW at the signed-off period and typical corner (sign-off power, r06); the SRAMs' share comes from their Liberty figures and the stated 5 mW each, so it is an estimate.

## Building and testing

The test command is

    signoff run signoff/limmat_cmb.toml --only lock,design,bench

which `make bench` runs with coverage and mutants. `make` runs the flow at full size (synthesis, floorplan, power grid, scan swap, placement, scan stitch, clock tree, global and detailed route, fill and extraction, GDS) into `build/flow`. `make ci` runs what continuous integration runs (`.ci/run`): the bench with coverage and mutants, the flow through GDS, the floorplan and scan check, the stage slack, overflow and router check against `signoff/pending`, the early sign-off on the placed DEF, the scan shift and reset simulations, and the equivalence of the routed netlist with the RTL. `make signoff` adds the hand-off views and the clock reports and runs the whole sign-off; it runs every step and fails if any failed. `make picture` redraws `doc/layout.png` from the GDS. Each stage reruns only when the content of its inputs changes.

The project needs the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS signs the block off), the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, KLayout's Python module in `$PYTHON_EXE`, Verilator 5 and Python 3.11. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are given in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| doc/specification.rst | the design: units, formats, rules, clocks, resets, floorplan, budgets |
| doc/interface.rst | ports, registers, and what is seen at them |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/verification.rst | reference model, testbench runs and assertions |
| doc/integration.rst | notes and hand-off views for chip integration |
| runs/runs.csv, runs/records/ | the table of runs and a record of each run that decided something |

## Size

CHANNELS is 8. The first synthesis gave 72,903 cells at 8 channels and 85,561 at 9 (run record S01); with module borders kept, synthesis now gives 77,072 cells at 8 (sign-off size, run r05), and the placed design after the clock tree holds 113,987 cells besides taps and end caps (run r02). By the synthesized count 9 channels would come nearest 85,000 cells, and by the placed count about 6. CHANNELS stays at 8, the plan's value, because the requirements put ten SRAMs in the block and the floorplan, the clock trunk (four channel gates a side) and the pin order are laid out for eight channels; with 9 the SRAM row would need eleven SRAMs and a wider outline. This departs from sizing by the cell count alone.
