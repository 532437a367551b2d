source flow/common.tcl

# each stage of the core clock's feed and trunk at ss without derates: its length, its delay from the driver's
# input to the farthest load and the slew there, on the routed extraction and on the placement estimate
read_db $::env(FLOW_INPUT)
define_corners slow
foreach lib $views(slow) { read_liberty -corner slow $lib }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
source $views(wire_rc)
set block [ord::get_db_block]

proc latest {pin} {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  if {$rise eq "" || $fall eq ""} { error "trunk stages: no arrival at $pin" }
  expr {max($rise, $fall)}
}

proc stages {} {
  global block
  set rows {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clock_feed_*_out $name] && ![string match clock_trunk_*_out $name]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "trunk stages: $name has no driver" }
    set driver_name [[$driver getInst] getName]
    set start [latest $driver_name/A]
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x }
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set delay 0.0
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set delay [expr {max($delay, [latest $pin] - $start)}]
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    set cells 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr cells } }
    dict set rows $name [list $length $cells $delay $slew]
  }
  return $rows
}

estimate_parasitics -placement
set estimated [stages]
read_spef $::env(FLOW_SPEF)
set routed [stages]

set out [open $::env(FLOW_REPORTS)/trunk_stages.tsv w]
puts $out "stage\tlength_um\tdrivers\testimate_ns\trouted_ns\testimate_ns_per_mm\trouted_ns_per_mm\trouted_slew_ns"
foreach name [lsort -dictionary [dict keys $routed]] {
  lassign [dict get $estimated $name] length cells estimate
  lassign [dict get $routed $name] length cells delay slew
  set mm [expr {max($length, 1.0) / 1000.0}]
  puts $out [join [list $name [format %.0f $length] $cells [format %.3f $estimate] [format %.3f $delay] \
    [format %.3f [expr {$estimate / $mm}]] [format %.3f [expr {$delay / $mm}]] [format %.3f $slew]] \t]
}
close $out
puts "trunk stages: [dict size $routed] stages written"
