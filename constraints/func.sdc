create_clock -name core_clk -period 9.434 [get_ports core_clk]
create_clock -name tag_clk -period 10.0 [get_ports tag_clk]
create_clock -name apb_pclk -period 25.0 [get_ports apb_pclk]

# scan enable is low in functional mode, so the regional gates follow their own enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# tagger interface, timed against the forwarded clock at its pin
set tagger_inputs [get_ports {tag_valid[*] tag_data[*]}]
set_input_delay -clock tag_clk -min 2.5 $tagger_inputs
set_input_delay -clock tag_clk -max 4.5 $tagger_inputs

# decoder link
set decoder_clock [at_mean_arrival core_clk]
set_input_delay {*}$decoder_clock -min 0.0 [get_ports dec_ready]
set_input_delay {*}$decoder_clock -max 4.0 [get_ports dec_ready]
set_output_delay {*}$decoder_clock -min 0.0 [get_ports {dec_valid dec_last dec_data[*]}]
set_output_delay {*}$decoder_clock -max 4.0 [get_ports {dec_valid dec_last dec_data[*]}]

# register interface
set apb_clock [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay {*}$apb_clock -max 12.0 $apb_inputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 12.0 $apb_outputs

# scan ports carry nothing in functional mode; they get a nominal 1.0 ns of the core clock there (the
# specification, Timing budgets), so that no port is left untimed: a chain's first and last flops may lie
# 2.7 mm from the west pins
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -max 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -max 1.0 [get_ports {scan_out[*]}]

# the three clocks are asynchronous, and every crossing between them is synchronised; the tagger and the
# register interface meet only in the core domain

# core to tagger
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tag_clk]
# core to tagger, hold void behind the synchroniser
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tag_clk]
# tagger to core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tag_clk] -to [get_clocks core_clk]
# tagger to core, hold void behind the synchroniser
set_false_path -hold -from [get_clocks tag_clk] -to [get_clocks core_clk]
# core to apb
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# core to apb, hold void behind the synchroniser
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# apb to core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# apb to core, hold void behind the synchroniser
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# resets are asynchronous inputs, each synchronised in its own domain

# core reset, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core reset, no hold at the synchroniser
set_false_path -hold -from [get_ports core_rst_n]
# tagger reset, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports tag_rst_n]
# tagger reset, no hold at the synchroniser
set_false_path -hold -from [get_ports tag_rst_n]
# apb reset, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_presetn]
# apb reset, no hold at the synchroniser
set_false_path -hold -from [get_ports apb_presetn]
