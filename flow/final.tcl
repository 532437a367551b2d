source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
set ::clock_tree_built 1
read_mode $place(mode)

# the gaps of the rows take decoupling cells first and plain fill last
filler_placement $final(fillers)
global_connect
check_placement

extract_parasitics -ext_model_file $final(extraction_rules)
write_spef $::env(FLOW_SPEF)
read_spef $::env(FLOW_SPEF)
report_timing_summary $::env(FLOW_REPORTS)/final_timing.txt
report_design_area

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST)
