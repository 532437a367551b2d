source flow/common.tcl

# arrivals along the core clock's distribution at ss, without the derates: the port, the feed, the root, the
# trunk's end at each gate, the gate and the latest register below each gate and tap
read_db $::env(FLOW_INPUT)
define_corners slow
foreach lib $views(slow) { read_liberty -corner slow $lib }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
source $views(wire_rc)
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics [file tail $::env(FLOW_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]

proc rise {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} { error "clock stages: no rising arrival at $pin" }
  return $value
}

set out [open $::env(FLOW_REPORTS)/clock_stages.tsv w]
puts $out "parasitics\t$parasitics"
puts $out "port\t[format %.3f [rise clock_feed_0/A]]"
set feed {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_feed_(\d+)$} [$inst getName] -> k]} { lappend feed $k }
}
set last [tcl::mathfunc::max {*}$feed]
puts $out "feed_stages\t[expr {$last + 1}]"
# the feed's inverters turn the source's rising edge over once a stage
set edge [expr {($last + 1) % 2 ? "arrival_max_fall" : "arrival_max_rise"}]
puts $out "root\t[format %.3f [get_property [get_pins clock_feed_$last/Y] $edge]]"
dict for {name root} [core_clock_roots] {
  lassign $root pin sinks
  set inst [$block findInst [lindex [split $pin /] 0]]
  # walk back through the balance cells to the trunk
  set net [[$inst findITerm [lindex [split $pin /] 1]] getNet]
  set trunk [rise $pin]
  set cells 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    set trunk [rise [[$driver getInst] getName]/A]
    set net [[[$driver getInst] findITerm A] getNet]
    incr cells
  }
  set latest 0
  set sum 0.0
  foreach sink $sinks {
    set value [rise $sink]
    set sum [expr {$sum + $value}]
    if {$value > $latest} { set latest $value }
  }
  set out_pin [expr {[string match gate_* $name] ? "[lindex [split $pin /] 0]/GCLK" : "[lindex [split $pin /] 0]/X"}]
  puts $out [join [list $name [format %.3f $trunk] $cells [format %.3f [rise $pin]] [format %.3f [rise $out_pin]] \
    [format %.3f [expr {$sum / [llength $sinks]}]] [format %.3f $latest] [llength $sinks]] \t]
}
close $out
puts "clock stages: written"
