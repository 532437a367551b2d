source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $groute(signal_layers) -clock $groute(clock_layers)
read_guides $::env(FLOW_GUIDE)

set bottom [lindex [split $groute(signal_layers) -] 0]
set top [lindex [split $groute(signal_layers) -] 1]
# clock nets first, so that signal wires make way for them
route_in_detail [keep_clock_layers] -output_drc $::env(FLOW_REPORTS)/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route(end_iteration) -verbose 1

set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/route_antennas.rpt]
set faults [check_wiring]
puts "route: $antennas antenna violations, $faults wiring faults"

write_db $::env(FLOW_OUTPUT)
