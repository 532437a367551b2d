# one corner of the trunk budget: the planned stages on their drawn wires, timed from the clock port
source flow/settings.tcl

set folder $::env(FLOW_REPORTS)
set corner $::env(FLOW_CORNER)
set kind [dict get {ss max tt nom ff min} $corner]
set library [lindex $views([dict get {ss slow tt typical ff fast} $corner]) 0]

read_liberty $library
read_verilog $folder/trunk_budget.v
link_design trunk_budget
create_clock -name core_clk -period 9.434 [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports core_clk]
set_propagated_clock [all_clocks]
read_spef $folder/trunk_budget_$kind.spef

# the port's rising edge reaches a pin as a rise or, behind an odd number of inverters, as a fall; the other
# transition comes from the falling edge half a period later
proc latest {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} { error "trunk budget: no arrival at [get_full_name $pin]" }
  expr {min($rise, $fall)}
}

set out [open $folder/trunk_budget_$corner.tsv w]
puts $out "name\tload_pf\tdelay_ns\tedge_ns"
foreach net [get_nets clock_*_out] {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { lappend driver $pin } else { lappend loads $pin }
  }
  set input [get_pins [get_property [get_cells -of_objects [lindex $driver 0]] full_name]/A]
  set start [latest $input]
  set delay 0.0
  set edge 0.0
  foreach pin $loads {
    set delay [expr {max($delay, [latest $pin] - $start)}]
    set edge [expr {max($edge, [get_property $pin slew_max])}]
  }
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  puts $out "[get_full_name $net]\t[format %.4f $load]\t[format %.4f $delay]\t[format %.4f $edge]"
}
foreach pin [get_pins gate_*/CLK] {
  set name [get_property [get_cells -of_objects $pin] full_name]
  puts $out "$name\t0\t[format %.4f [latest $pin]]\t[format %.4f [get_property $pin slew_max]]"
}
close $out
