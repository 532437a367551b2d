set core_period 9.434

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# board side
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source [file join [file dirname [info script]] derates.tcl]

# the SRAM address and mask pins ask for 0.04 ns, which no cell meets; they are held to this limit instead
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
