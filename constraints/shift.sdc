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

# between the scan trees, hold only: the D inputs carry nothing while shifting, and every chain hop from one
# tree to another goes through a lockup latch, which holds its data for half a scan period (20 ns) against at
# most about 5 ns between the trees' insertion delays; setup stays timed

# core to tagger, hold
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_tag_clk]
# tagger to core, hold
set_false_path -hold -from [get_clocks scan_tag_clk] -to [get_clocks scan_core_clk]
# core to apb, hold
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_apb_clk]
# apb to core, hold
set_false_path -hold -from [get_clocks scan_apb_clk] -to [get_clocks scan_core_clk]

# resets are asynchronous inputs in shift as in the functional mode, each synchronised in its own domain

# resets, bounded to one scan period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n tag_rst_n apb_presetn}]
# resets, no hold at the synchronisers
set_false_path -hold -from [get_ports {core_rst_n tag_rst_n apb_presetn}]
