# corners are the kit's defaults, setup at ss_100C_1v60 and hold there and at ff_n40C_1v95

kind = "block"
kit = "sky130hd"
cells = 170000                 # a ceiling at twice the planned 85,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                # each rail, SRAMs taken at 5 mW each

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # the grid on met4 and met5

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.434              # 106 MHz
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["tag_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, forwarded with the events
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 25.0               # 40 MHz
uncertainty_ns = [0.05, 0.28]

# scan shift drives one 25 MHz clock into all three clock ports
# it is defined once a port so that each tree's port registers are judged on their own
[[timing.clock]]
name = ["scan_core_clk", "scan_tag_clk", "scan_apb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.28]

# functional ports
[[timing.port]]
name = ["tag_valid*", "tag_data*"]
modes = ["func"]
input_ns = [2.5, 4.5]          # to the forwarded tagger clock at its pin
against = "pin"

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 4.0]          # dec_ready
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# shift mode ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# sustained load of one event a core cycle over all channels
[[goal]]
figure = "bench_sustained_events_per_kcycle"
min = 1000

# the outline, fixed at RTL freeze: 4:1 at 55% starting utilization from the measured standard-cell area
# with scan flops (1,140,803 um2) and the ten SRAMs; die 5405.92 x 1368.16 um
[[goal]]
figure = "die_area_um2"
min = 7390000
max = 7400000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.95
max = 4.05
