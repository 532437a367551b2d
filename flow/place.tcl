source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
read_mode $place(mode)
set_routing_layers -signal $groute(signal_layers) -clock $groute(clock_layers)

placement_rules

buffer_ports -inputs -outputs
assign_fences

# buffers that the placer adds for timing would join no fence, so it leaves the netlist alone
global_placement -timing_driven -routability_driven -density $place(density) -keep_resize_below_overflow 0 \
  -routability_target_rc_metric $place(routing_target) -pad_right $place(padding)

# the case analysis on scan_en would leave its net unbuffered
estimate_parasitics -placement
repair_slew_and_load
assign_fences
if {$place(repair_timing)} {
  repair_timing -setup
  assign_fences
}
detailed_placement

# legalization moves the buffers of wires that crossed a band, so timing is repaired once more
if {$place(repair_timing)} {
  estimate_parasitics -placement
  repair_timing -setup
  assign_fences
  detailed_placement
}
improve_placement
check_placement

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/place_timing.txt
report_design_area

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
