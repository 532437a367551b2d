source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
set ::clock_tree_built 1
read_modes

# the gaps of the rows take decoupling cells first and plain fill last
filler_placement $final(fillers)
global_connect
check_placement

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST)

# one file a corner; the slow corner is timed on maximum RC and the fast one on minimum
foreach kind {max nom min} {
  extract_corner $kind $::env(FLOW_SPEF_PREFIX)_$kind.spef
}
foreach {scene kind} {slow max fast min slow_shift max fast_shift min} {
  read_spef -corner $scene $::env(FLOW_SPEF_PREFIX)_$kind.spef
}
report_timing_summary $::env(FLOW_REPORTS)/final_timing.txt
report_design_area
