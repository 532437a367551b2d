# one tester clock drives all three clock ports while shifting, so paths between the trees are timed in phase
create_clock -name scan_core_clk -period 40.0 [get_ports core_clk]
create_clock -name scan_tag_clk -period 40.0 [get_ports tag_clk]
create_clock -name scan_apb_clk -period 40.0 [get_ports apb_pclk]

# scan enable is high while shifting, which holds every regional gate open through its test enable
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# every port against the mean arrival of its own scan clock
set core_side [at_mean_arrival scan_core_clk]
set tag_side [at_mean_arrival scan_tag_clk]
set apb_side [at_mean_arrival scan_apb_clk]

set tag_inputs [get_ports {tag_valid[*] tag_data[*]}]
set_input_delay {*}$tag_side -min 0.0 $tag_inputs
set_input_delay {*}$tag_side -max 10.0 $tag_inputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_input_delay {*}$apb_side -max 10.0 $apb_inputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs
set_output_delay {*}$apb_side -max 10.0 $apb_outputs

set core_inputs [get_ports {dec_ready scan_en scan_in[*]}]
set core_outputs [get_ports {dec_valid dec_last dec_data[*] scan_out[*]}]
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_input_delay {*}$core_side -max 10.0 $core_inputs
set_output_delay {*}$core_side -min 0.0 $core_outputs
set_output_delay {*}$core_side -max 10.0 $core_outputs

# between the scan trees
# a chain hop from one tree to another enters SCD through a lockup latch on the launching tree and is timed in
# full, setup and hold

# tagger and APB to core, hold at the receivers' D inputs only
# every scan flop takes SCD while scan_en holds its SCE high, so no D input is sampled in shift. Timed, the
# functional crossings into the core miss hold by the core tree's 3 to 5 ns of extra insertion (run r06 at ss,
# tagger to core -2.642 ns at g_channel[6].u_channel.u_fifo.u_write_pointer_sync.stage1[3], APB to core
# -4.241 ns at g_stage[0].u_stage.bus_req_address_out[3]). The receivers are the synchronisers' first stages,
# the mapping registers behind the flop FIFO and the register bus's first stage behind the APB hold registers,
# named so that a new crossing shows as a miss. SCD, DE and setup stay timed
set receivers [get_cells {*.stage1* g_channel[*].u_channel.u_mapping.shifted* g_stage[*].u_stage.bus_req_*_out*}]
set_false_path -hold -from [get_clocks {scan_tag_clk scan_apb_clk}] -to [get_pins -of_objects $receivers -filter "lib_pin_name == D"]

# resets are asynchronous inputs in shift as in the functional mode, each synchronised in its own domain

# resets, bounded to one scan period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n tag_rst_n apb_presetn}]
# resets, no hold at the synchronisers
set_false_path -hold -from [get_ports {core_rst_n tag_rst_n apb_presetn}]
