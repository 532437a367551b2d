source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
read_mode $place(mode)
set_routing_layers -signal $groute(signal_layers) -clock $groute(clock_layers)

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place(density)

# the case analysis on scan_en would leave its net unbuffered
estimate_parasitics -placement
repair_design -case_ports
if {$place(repair_timing)} {
  repair_timing -setup
}

fit_groups_to_places
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/place_timing.txt
report_design_area

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
