source flow/common.tcl

# each net of the core clock's feed and trunk on the routed extraction of one corner, as the trunk budget gives
# it: load, delay of the port's rising edge from the driver's input to the latest load, and the largest edge
# there, then the edge's arrival at the regional gates
set corner $::env(FLOW_CORNER)
set scene [dict get {ss slow tt typical ff fast} $corner]
read_db $::env(FLOW_INPUT)
foreach lib $views($scene) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
source $views(wire_rc)
read_spef $::env(FLOW_SPEF)
set block [ord::get_db_block]

# the port's rising edge reaches a pin as a rise or, behind an odd number of inverters, as a fall; the other
# transition comes from the falling edge half a period later
proc latest {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} { error "trunk stages: no arrival at [get_full_name $pin]" }
  expr {min($rise, $fall)}
}

set out [open $::env(FLOW_REPORTS)/trunk_stages_$corner.tsv w]
puts $out "name\tload_pf\tdelay_ns\tedge_ns\tlength_um\tdrivers"
set count 0
foreach net [get_nets {clock_feed_*_out clock_trunk_*_out}] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { lappend drivers $pin } else { lappend loads $pin }
  }
  if {![llength $drivers] || ![llength $loads]} { error "trunk stages: [get_full_name $net] has no driver or no load" }
  set start [latest [get_pins [get_full_name [get_cells -of_objects [lindex $drivers 0]]]/A]]
  set delay 0.0
  set edge 0.0
  foreach pin $loads {
    set delay [expr {max($delay, [latest $pin] - $start)}]
    set edge [expr {max($edge, [get_property $pin slew_max])}]
  }
  set xs {}
  foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs [microns $x] }
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  puts $out [join [list [get_full_name $net] [format %.4f $load] [format %.4f $delay] [format %.4f $edge] [format %.0f $length] [llength $drivers]] \t]
  incr count
}
foreach inst [$block getInsts] {
  if {![string match $synth(clock_gate) [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_channel\[(\d+)\]\.u_channel\.u_gate\.} $name -> i]} {
    set label gate_$i
  } elseif {[string match u_merge.u_gate.* $name]} {
    set label gate_merge
  } else continue
  set pin [get_pins $name/CLK]
  puts $out "$label\t0\t[format %.4f [latest $pin]]\t[format %.4f [get_property $pin slew_max]]\t0\t0"
}
close $out
if {!$count} { error "trunk stages: no net of the feed and trunk" }
