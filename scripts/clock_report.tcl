source flow/common.tcl

# limits at the slow corner in ns, and the gated share, each overridden by a cts() setting of the same name
array set limit {
  core_insertion 4.0
  core_skew 0.6
  tag_insertion 3.5
  tag_skew 0.5
  gated_share 0.75
}
foreach key [array names limit] {
  if {[info exists cts($key)]} { set limit($key) $cts($key) }
}
set tag_plan {2.0 2.5}

read_db $::env(FLOW_INPUT)
read_timing_views

# the constraints propagate every clock once the tree is said to be built
set ::clock_tree_built 1
set mode func
read_mode $mode
set block [ord::get_db_block]
set scene slow

# parasitics
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "read from [file tail $::env(FLOW_SPEF)]"
} else {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }
}

# late arrival of the rising source edge at a pin, or "" where it arrives inverted or not at all
proc rise_latency {pin clock} {
  global scene
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
    return ""
  }
  return $late
}

proc spread {values} {
  if {![llength $values]} { return {} }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict create count [llength $values] min $min max $max mean $mean skew [expr {$max - $min}]
}

# a channel's two bands form one region, and so do the two merge bands
proc region_of {name} {
  set band [band_of $name]
  if {$band eq ""} { return free }
  if {$band eq "merge_tree"} { return merge }
  regsub {_(north|south)$} $band {} band
  return $band
}

# the SRAMs count as memories, not macros, in their timing view
proc is_flop {pin} {
  set cell [get_property $pin instance]
  expr {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}
}

set faults {}

# register clock pins by clock
set core_clock core_clk
set tag_clock tag_clk
set bus_clock apb_pclk
foreach clock [list $core_clock $tag_clock $bus_clock] {
  set sinks($clock) {}
  if {![llength [get_clocks -quiet $clock]]} {
    lappend faults "$clock is not a clock of mode $mode"
    continue
  }
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![is_flop $pin]} continue
    set latency [rise_latency $pin $clock]
    if {$latency eq ""} {
      lappend faults "the rising edge of $clock reaches [get_full_name $pin] inverted or not at all"
      continue
    }
    dict set sinks($clock) [get_full_name $pin] $latency
  }
  if {![dict size $sinks($clock)]} { lappend faults "$clock reaches no register" }
}

set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![is_flop $pin]} continue
  set name [get_full_name $pin]
  if {![dict exists $sinks($core_clock) $name] && ![dict exists $sinks($tag_clock) $name] && ![dict exists $sinks($bus_clock) $name]} {
    lappend unclocked $name
  }
}
foreach name [lrange $unclocked 0 9] { lappend faults "no clock of mode $mode reaches $name" }
if {[llength $unclocked] > 10} { lappend faults "[expr {[llength $unclocked] - 10}] more registers without a clock" }

# regional gates
set gates {}
foreach channel {0 1 2 3 4 5 6 7} { lappend gates "g_channel\[$channel\].u_channel.u_gate.u_cell" }
lappend gates u_merge.u_gate.u_cell
set gate_clk {}
foreach gate $gates {
  if {![llength [get_cells -quiet $gate]]} {
    lappend faults "regional gate $gate is missing"
    continue
  }
  set latency [rise_latency [get_pins $gate/CLK] $core_clock]
  if {$latency eq ""} {
    lappend faults "the rising edge of $core_clock reaches $gate/CLK inverted or not at all"
    continue
  }
  dict set gate_clk $gate $latency
}

# walk each clock from its port through buffers and inverters, and the core clock also through the regional gates
set others {}
set clock_nets {}
foreach clock [list $core_clock $tag_clock $bus_clock] {
  set root_of($clock) {}
  if {![llength [get_clocks -quiet $clock]]} continue
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    foreach net [get_nets -quiet -of_objects $source] { lappend queue $net tap }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net root]
    # an unconnected pin gives the net NULL
    if {$net eq "NULL" || [dict exists $clock_nets [get_full_name $net]]} continue
    dict set clock_nets [get_full_name $net] $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_port]} continue
      set name [get_full_name $pin]
      if {[dict exists $sinks($clock) $name]} {
        dict set root_of($clock) $name $root
        continue
      }
      set cell [get_property $pin instance]
      set cell_name [get_full_name $cell]
      if {$clock eq $core_clock && $root eq "tap" && $cell_name in $gates && [get_property $pin name] eq "CLK"} {
        foreach next [get_nets -quiet -of_objects [get_pins $cell_name/GCLK]] { lappend queue $next $cell_name }
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          foreach next [get_nets -quiet -of_objects $output] { lappend queue $next $root }
        }
        continue
      }
      dict incr others "$clock [get_property $cell ref_name]/[get_property $pin name]"
    }
  }
}

# a net that the SPEF lacks would be timed without its wire
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Found *" $line]} { dict set unannotated $line 1 }
  }
  set bare {}
  dict for {name net} $clock_nets {
    foreach pin [get_pins -of_objects $net] {
      set driver [expr {[get_property $pin is_port] ? [get_property $pin direction] eq "input" : [get_property $pin direction] eq "output"}]
      if {$driver && [dict exists $unannotated [get_full_name $pin]]} { lappend bare $name }
    }
  }
  foreach name [lrange $bare 0 9] { lappend faults "clock net $name has no parasitics in [file tail $::env(FLOW_SPEF)]" }
  if {[llength $bare] > 10} { lappend faults "[expr {[llength $bare] - 10}] more clock nets without parasitics" }
}

set stray {}
dict for {name latency} $sinks($core_clock) {
  if {![dict exists $root_of($core_clock) $name]} { lappend stray $name }
}
foreach name [lrange $stray 0 9] { lappend faults "$name takes $core_clock neither from a regional gate nor from a tap" }
if {[llength $stray] > 10} { lappend faults "[expr {[llength $stray] - 10}] more $core_clock registers outside the gates and taps" }

# groups, where each ungated register joins the tap beside the regional gate nearest to it along the trunk
foreach gate $gates { set below($gate) {} }
set ungated_cells {}
dict for {name root} $root_of($core_clock) {
  if {$root eq "tap"} { dict set ungated_cells [string range $name 0 [string last / $name]-1] $name }
}
set gate_x {}
set cell_x {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $gates} { dict set gate_x $name [lindex [$inst getLocation] 0] }
  if {[dict exists $ungated_cells $name]} { dict set cell_x $name [lindex [$inst getLocation] 0] }
}
set taps {}
dict for {cell name} $ungated_cells {
  set nearest ""
  dict for {gate x} $gate_x {
    set distance [expr {abs([dict get $cell_x $cell] - $x)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $gate
      set best $distance
    }
  }
  dict lappend taps [expr {$nearest eq "" ? "all" : [region_of $nearest]}] [dict get $sinks($core_clock) $name]
}
dict for {name root} $root_of($core_clock) {
  if {$root ne "tap"} { lappend below($root) [dict get $sinks($core_clock) $name] }
}

set figures {}
dict set figures database [file tail $::env(FLOW_INPUT)]
dict set figures mode $mode
dict set figures scene $scene
dict set figures parasitics $parasitics

proc add_figures {prefix stats} {
  global figures
  dict for {key value} $stats {
    dict set figures ${prefix}_$key [expr {$key eq "count" ? $value : [format %.4f $value]}]
  }
}

proc columns {stats} {
  if {![dict size $stats]} { return {0 - - - -} }
  list [dict get $stats count] {*}[lmap key {min max mean skew} { format %.3f [dict get $stats $key] }]
}

set lines {}
set corner [file rootname [file tail [lindex $views($scene) 0]]]
lappend lines "Clock report of [file tail $::env(FLOW_INPUT)], mode $mode, corner $scene ($corner)" ""
lappend lines "Parasitics are $parasitics. Each latency is the late arrival of the rising clock edge at a clock pin, in ns." ""
set numbers "%9s %9s %9s %9s %9s"

lappend lines "Regional gates"
lappend lines [format "%-10s %-38s %9s $numbers" region gate CLK registers min max mean skew]
set gated 0
foreach gate $gates {
  set region [region_of $gate]
  set stats [spread $below($gate)]
  set clk -
  if {[dict exists $gate_clk $gate]} {
    set clk [format %.3f [dict get $gate_clk $gate]]
    dict set figures gate_${region}_clk [format %.4f [dict get $gate_clk $gate]]
  }
  lappend lines [format "%-10s %-38s %9s $numbers" $region $gate $clk {*}[columns $stats]]
  dict set figures gate_${region}_count 0
  add_figures gate_$region $stats
  if {[llength [get_cells -quiet $gate]] && ![dict size $stats]} { lappend faults "regional gate $gate clocks no register" }
  incr gated [llength $below($gate)]
}
lappend lines ""

lappend lines "Ungated taps, by the nearest regional gate"
lappend lines [format "%-10s $numbers" region registers min max mean skew]
set ungated 0
foreach region [lsort [dict keys $taps]] {
  set stats [spread [dict get $taps $region]]
  lappend lines [format "%-10s $numbers" $region {*}[columns $stats]]
  add_figures tap_$region $stats
  incr ungated [dict get $stats count]
}
lappend lines ""

lappend lines "Clocks"
lappend lines [format "%-10s $numbers" clock registers min max mean skew]
foreach clock [list $core_clock $tag_clock $bus_clock] {
  set overall($clock) [spread [dict values $sinks($clock)]]
  lappend lines [format "%-10s $numbers" $clock {*}[columns $overall($clock)]]
  add_figures $clock $overall($clock)
}
lappend lines ""

set flops [dict size $sinks($core_clock)]
set share [expr {$flops ? double($gated) / $flops : 0.0}]
lappend lines [format "Of the %d flops on %s, %d are behind regional gates (%.1f %%), %d on taps and %d elsewhere." \
  $flops $core_clock $gated [expr {100 * $share}] $ungated [llength $stray]]
dict set figures core_flops $flops
dict set figures core_flops_gated $gated
dict set figures core_flops_ungated $ungated
dict set figures gated_share [format %.4f $share]
if {[dict size $others]} {
  lappend lines "Other loads of the clock networks, which count as no register:"
  dict for {load count} $others { lappend lines "  $count $load" }
}
lappend lines ""

# targets
set targets {}
foreach {key clock figure} [list core_insertion $core_clock max core_skew $core_clock skew \
                                 tag_insertion $tag_clock max tag_skew $tag_clock skew] {
  if {[dict size $overall($clock)]} {
    set value [dict get $overall($clock) $figure]
    lappend targets $key $value "at most" [expr {$value <= $limit($key)}]
  } else {
    lappend targets $key none "at most" 0
  }
}
if {$flops} {
  lappend targets gated_share $share "at least" [expr {$share >= $limit(gated_share)}]
} else {
  lappend targets gated_share none "at least" 0
}

lappend lines "Targets"
set misses 0
foreach {key value sense met} $targets {
  set verdict [expr {$met ? "pass" : "miss"}]
  if {!$met} { incr misses }
  if {$value ne "none"} { set value [format %.3f $value] }
  set line [format "%-15s %9s  %-8s %6.3f  %s" $key $value $sense $limit($key) $verdict]
  lappend lines $line
  puts "clock target: $line"
  dict set figures limit_$key $limit($key)
  dict set figures result_$key $verdict
}
if {[dict size $overall($tag_clock)]} {
  set tag_insertion [dict get $overall($tag_clock) max]
  lassign $tag_plan low high
  set within [expr {$tag_insertion >= $low && $tag_insertion <= $high ? "within" : "outside"}]
  lappend lines [format "The %s insertion of %.3f ns is %s the plan of %.1f to %.1f ns." $tag_clock $tag_insertion $within $low $high]
}

if {[llength $faults]} {
  lappend lines "" "Faults"
  foreach fault $faults {
    lappend lines "  $fault"
    puts "clock fault: $fault"
  }
}
dict set figures misses $misses
dict set figures faults [llength $faults]
dict set figures result [expr {$misses || [llength $faults] ? "fail" : "pass"}]

set out [open $::env(FLOW_REPORTS)/clock_report.txt w]
puts $out [join $lines \n]
close $out
write_figures $::env(FLOW_REPORTS)/clock_report.json $figures

if {$misses || [llength $faults]} { error "clock report: $misses targets missed, [llength $faults] faults" }
puts "clock report: every target met"
