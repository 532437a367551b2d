# Limmat-CMB

Limmat-CMB is the eight-channel SNR-weighted PPM combiner of a ground-station optical downlink receiver. It takes time-tagged photon events from eight telescope channels on the tagger clock, places them on the 16-ary PPM slot grid, removes each channel's tracked path delay, weights every photon by its channel's Poisson signal-to-background weight, merges the channels in time order and sums the weights into sixteen slot metrics per symbol, which it sends to the PPM decoder over a 64-bit valid/ready link. It is one flat block, `limmat_cmb`, in sky130hd at 106 MHz, with ten 512x32 SRAMs in a 4:1 strip.

![Routed layout, signal metals met1 to met4 (run r02)](doc/layout.png)

The picture shows the routed layout of run r02 (commit 75f3cbf): the row of ten turned SRAMs, the channels' write sides in the south band below it, their read sides, trackers and estimators in the north band above it, and the merge and output region in the middle.

## Status

The block is **not signed off**. The whole sign-off run on the routed layout of run r02 ends in SIGNOFF FAIL; every failing item stands in `signoff/pending` with its figure. RTL freeze is not declared.

## Targets and results

Figures come from run r02 (commit 75f3cbf, routed, filled and extracted) unless the row names another run. Sign-off figures are from the whole `signoff run` on that layout; the clock figures from the project's clock report on the routed database with the final SPEF.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained events merged per 1000 core cycles | at least 1000 | 1092 | bench, commit 8f30942 onward | met |
| bench runs, coverage, mutants | all pass; 90%; 85% / 70% | 12 of 12; lines 98.9%, branches 97.6%; 29 of 30, 19 of 20 | sign-off on b44523a | met |
| setup at ss_100C_1v60, 5% OCV, 0.28 ns uncertainty (func) | no negative slack | SETUP_FUNC | r02 sign-off | STATE_SETUP |
| hold at ss and ff (both modes) | no negative slack | HOLD_ALL | r02 sign-off | STATE_HOLD |
| core clock insertion (ss) | at most 4.0 ns | CORE_INS | r02 clock report | miss |
| core clock skew, gated and ungated | at most 0.6 ns | CORE_SKEW | r02 clock report | met |
| tagger clock insertion / skew (ss) | at most 3.5 ns / 0.5 ns | TAG_INS / TAG_SKEW | r02 clock report | met |
| core-clock flops behind regional gates | at least 75% | 89.0% (15,159 of 17,040) | r02 clock report | met |
| outline aspect, starting utilization | 4:1, 55% | 4.0001, 54.97% (core 5385.7 x 1346.4 um) | r02 floorplan check | met |
| SRAM row, orientation, pins by edge and order | as planned | all checks pass | r02 floorplan check | met |
| scan chains, balance | ten, within 10% | ten chains of 2440 to 2441 flops | r02 stitch | met |
| scan shift simulation through every chain | passes | SCAN PASS, routed netlist | r02 | met |
| four-state reset simulation | no unknown control output | XCHECK PASS | commit 5cdc288 | met |
| equivalence of the routed netlist and the RTL | proved | EQUIVALENT | r02 | met |
| global route overflow | none | 77 tracks over the adjusted capacity (all edges with free tracks) | r02 | miss |
| router violations, antenna, opens | none | 0, 0, 0 | r02 | met |
| static IR drop | at most 3% a rail | IR_DROP | r02 sign-off | met |
| DRC, LVS | clean | DRC_STATE, LVS clean | r02 sign-off | STATE_DRC |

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

CHANNELS is 8. The first synthesis gave 72,903 cells at 8 channels and 85,561 at 9 (runs/records/s01_first_synthesis.rst); with module borders kept, synthesis now gives 76,933 cells at 8, and the placed design after the clock tree holds 113,987 cells besides taps and end caps (run r02). By the synthesized count 9 channels would come nearest 85,000 cells, and by the placed count about 6. CHANNELS stays at 8, the plan's value, because the requirements put ten SRAMs in the block and the floorplan, the clock trunk (four channel gates a side) and the pin order are laid out for eight channels; with 9 the SRAM row would need eleven SRAMs and a wider outline. This departs from sizing by the cell count alone.
