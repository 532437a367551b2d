source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
set ::clock_tree_built 1
read_modes
placement_rules
set_routing_layers -signal $groute(signal_layers) -clock $groute(clock_layers)

# the tagger inputs' capture registers get their clock up to 0.35 ns later in sign-off's timing than in the
# flow's (run r05), so their hold is repaired against a minimum input delay smaller by a margin; the final
# stage times the constraints as they stand
set_input_delay -clock tag_clk -min [expr {2.5 - $eco(tag_input_hold_margin)}] [get_ports {tag_valid[*] tag_data[*]}]

# the repair aims at the constraints' slew limit less the margin, which sign-off's extraction adds to the flow's;
# the final stage times the constraints' own limit
foreach mode {shift func} {
  set_mode $mode
  set_max_transition [expr {0.5 * (1 - $eco(slew_margin) / 100.0)}] [current_design]
}

# the last setup and hold misses are mended on the routed design, against wires extracted with the maximum-RC
# rules, which bind setup and slew at the slow corner; the fast corner's hold is timed on the same wires here
# and on minimum RC in the final stage
foreach {layer ohms} $final(cut_resistance) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
repair_on_extracted [dict get $final(extraction_rules) max] $eco(setup_margin) $eco(hold_margin)

# the scan enable's nets, which the case analysis leaves untimed above, get their slew repaired with it free: the
# routes left 19 of their pins over the limit at ss after the repair above (run r14q)
with_scan_enable_free { repair_limits_on_extracted [dict get $final(extraction_rules) max] }

detailed_route -check_only -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/eco_antennas.rpt]
set faults [check_wiring]
puts "route: $antennas antenna violations, $faults wiring faults"

write_db $::env(FLOW_OUTPUT)
