include = "signoff/limmat_cmb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# saturating one channel's background count takes 11 ms of input at one event a tagger cycle; the run is
# kept out of the twelve bench runs, so that the gate-level simulations do not repeat it
[[extra_bench]]
top = "tb_limmat_cmb"
files = ["tb/tb_limmat_cmb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the ten chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; transparent while the launching clock is low"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view asks 0.04 ns at its address and mask pins, which no cell of the kit meets at any load; these pins are held to the SDC's 0.5 ns instead"

[[allow]]
what = "drivers"
names = ["clock_feed_*_out", "clock_trunk_*_out"]
reason = "the feed stage and the two line stages of the core clock's trunk are two or three sky130_fd_sc_hd__clkinv_16 of one input net driving one output net in parallel; they switch together and never fight"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits are not decoded"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_channel.active", "g_channel[*].u_channel.u_capture.enable_echo", "g_channel[*].u_channel.u_fifo.read_gray", "g_channel[*].u_channel.u_fifo.write_gray", "g_channel[*].u_channel.u_fifo.write_overflow", "u_apb_bridge.acknowledge_toggle", "u_apb_bridge.request_toggle"]
reason = "two-flop synchronisers: channel enable and its echo (levels), flop FIFO pointers (Gray counts), the sticky overflow flag (level), the APB request and acknowledge (toggles)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset, synchronised in its own domain and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["tag_rst_n"]
to = ["u_reset.u_tag_sync.stage1"]
modes = ["func"]
reason = "asynchronous tagger reset, synchronised in its own domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset.u_apb_sync.stage1"]
modes = ["func"]
reason = "asynchronous APB reset, synchronised in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_apb_sync.reset_out", "u_reset.u_core_sync.reset_out", "u_reset.u_tag_sync.reset_out"]
modes = ["func"]
reason = "each domain's synchronised reset is synchronised again into the other domains, so that every crossing clears when either side is in reset"

[[crossing]]
scheme = "other"
from = ["u_apb_bridge.write_hold", "u_apb_bridge.data_hold", "u_apb_bridge.address_hold"]
to = ["g_stage[*].u_stage.bus_req_write_out", "g_stage[*].u_stage.bus_req_wdata_out", "g_stage[*].u_stage.bus_req_address_out"]
reason = "APB request held stable in the APB domain from before its request toggle until the acknowledge; the register bus's first stage samples it every cycle and the core uses it only in the cycle that the synchronised toggle marks valid, two or more core cycles after it last changed"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_hold", "u_apb_bridge.error_hold"]
to = ["u_apb_bridge.data_hold", "u_apb_bridge.apb_pslverr"]
reason = "read data and error held in the core domain; the APB side takes them when the synchronised acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_channel.u_fifo.memory"]
to = ["g_channel[*].u_channel.u_mapping.shifted", "g_channel[*].u_channel.u_mapping.shifted_marker", "g_channel[*].u_channel.u_mapping.shifted_symbols"]
reason = "flop FIFO words, read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "static"
from = ["u_merge.u_regs.latency", "u_merge.u_regs.quiet", "g_channel[*].u_channel.u_regs.flag_mask"]
reason = "quasi-static configuration (LATENCY, QUIET, FLAG_MASK): TAG_TIMING may be written only while every channel is disabled, and FLAG_MASK only in a CONTROL write made while that channel is already disabled, as the interface description's table of meeting requests states"

# the scan ports carry nothing in functional mode; they get a nominal 1.0 ns of the core clock there (the
# specification, Timing budgets), so that no port is left untimed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
