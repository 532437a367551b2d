# Limmat-CMB

Limmat-CMB is the eight-channel SNR-weighted PPM combiner of a ground-station optical downlink receiver. It takes time-tagged photon events from eight telescope channels on the tagger clock, places them on the 16-ary PPM slot grid, removes each channel's tracked path delay, weights every photon by its channel's Poisson signal-to-background weight, merges the channels in time order and sums the weights into sixteen slot metrics per symbol, which it sends to the PPM decoder over a 64-bit valid/ready link. It is one flat block, `limmat_cmb`, in sky130hd at 106 MHz, with ten 512x32 SRAMs in a 4:1 strip.



The layout picture is not committed yet.

## Targets and results

Not measured yet at this commit beyond the bench: all twelve bench runs pass, coverage passes, 27 of 30 mutants are caught, and the sustained workload prints 1092 events per kcycle (goal 1000).

## Status

Open: global route overflows on the planned floorplan, so continuous integration runs the flow through placement only; clock trees, routing and sign-off are not run yet.

## Building and testing

The test command is

    signoff run signoff/limmat_cmb.toml --only lock,design,bench

which `make bench` runs. `make` runs the flow (synthesis, floorplan, power grid, scan, placement, scan stitch and global route) into `build/flow`, and `make ci` runs the bench, the flow, the floorplan check and the early sign-off, as continuous integration does (`.ci/run`). Each stage reruns only when the content of its inputs changes.

The project needs the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS signs the block off), the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform files in `$FLOW_HOME`, Verilator 5 and Python 3.11. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are given in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| doc/specification.rst | the design: units, formats, rules, clocks, resets, floorplan, budgets |
| doc/interface.rst | ports, registers, and what is seen at them |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/verification.rst | reference model, testbench runs and assertions |
| doc/integration.rst | notes for chip integration |
| runs/ | the table of runs and a record of each run that decided something |

## Size

CHANNELS is 8. Synthesis gives 72,903 cells at 8 channels and 85,561 at 9 (runs/records/s01_first_synthesis.rst); the requirements count about 85,000 cells with ten SRAMs as placed, and placement adds buffers, so 8 comes nearest.
