source flow/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner ni {slow typical fast}} { error "clock report: FLOW_CORNER must be slow, typical or fast, not $corner" }
if {![regexp {__(\w+)\.lib$} [lindex $views($corner) 0] -> condition]} {
  error "clock report: no process corner in the name of [lindex $views($corner) 0]"
}
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} { error "clock report: the parasitics of corner $corner, $spef, do not exist" }
set out_file [file join $::env(FLOW_REPORTS) clock_$corner.tsv]
file delete $out_file

# limits in ns, and the gated share, each overridden by a cts() setting of the same name; all but the gate
# enable slack are judged at the slow corner alone
array set limit {
  core_insertion 4.0
  core_skew 0.6
  tag_insertion 3.5
  tag_skew 0.5
  gated_share 0.75
  gate_enable_slack 0.0
}
foreach key [array names limit] {
  if {[info exists cts($key)]} { set limit($key) $cts($key) }
}
set tag_plan {2.0 2.5}

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
foreach lib $views($corner) { read_liberty $lib }
source $views(wire_rc)
set ::clock_tree_built 1

# parasitics
if {$spef ne ""} {
  read_spef -name $corner $spef
  set parasitics "read from [file tail $spef]"
} else {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { error "clock report: [file tail $::env(FLOW_INPUT)] is routed, so corner $corner needs its extracted parasitics" }
  }
  set estimate -placement
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set estimate -global_routing
      break
    }
  }
  set parasitics [expr {$estimate eq "-placement" ? "estimated from the placement" : "estimated from the global route"}]
}

# each mode in a scene of its own, under the case analysis of its own constraints as sign-off times it
set modes {func shift}
foreach mode $modes {
  set_mode $mode
  if {$spef ne ""} {
    define_scene $mode -mode $mode -liberty $views($corner) -spef $corner
  } else {
    define_scene $mode -mode $mode -liberty $views($corner)
    estimate_parasitics $estimate
  }
  read_sdc -mode $mode constraints/$mode.sdc
}

# insertion delay and skew are read without the variation derates, as sign-off lists its clock arrivals; the slacks
# keep them
set_mode latency
if {$spef ne ""} {
  define_scene latency -mode latency -liberty $views($corner) -spef $corner
} else {
  define_scene latency -mode latency -liberty $views($corner)
  estimate_parasitics $estimate
}
read_sdc -mode latency constraints/func.sdc
unset_timing_derate
set_mode func

# late arrival of the rising source edge at a pin, or "" where it arrives inverted or not at all
proc rise_latency {pin clock {scene func}} {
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

# the SRAMs count as memories, not macros, in their timing view
proc is_flop {pin} {
  set cell [get_property $pin instance]
  expr {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}
}

# the clock of the current mode that enters at a port
proc clock_at_port {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} { return [get_name $clock] }
    }
  }
  return ""
}

set faults {}

# register clock pins by clock
set core_clock core_clk
set tag_clock tag_clk
set bus_clock apb_pclk
foreach clock [list $core_clock $tag_clock $bus_clock] {
  set sinks($clock) {}
  if {![llength [get_clocks -quiet $clock]]} {
    lappend faults "$clock is not a clock of mode func"
    continue
  }
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![is_flop $pin]} continue
    set latency [rise_latency $pin $clock latency]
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
foreach name [lrange $unclocked 0 9] { lappend faults "no clock of mode func reaches $name" }
if {[llength $unclocked] > 10} { lappend faults "[expr {[llength $unclocked] - 10}] more registers without a clock" }

# regional gates, found by cell and name as the clock stage finds them
set regions {channel_0 channel_1 channel_2 channel_3 channel_4 channel_5 channel_6 channel_7 merge}
set found {}
foreach inst [$block getInsts] {
  if {![string match $synth(clock_gate) [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_channel\[(\d+)\]\.u_channel\.u_gate\.} $name -> i]} {
    dict lappend found channel_$i $name
  } elseif {[string match u_merge.u_gate.* $name]} {
    dict lappend found merge $name
  }
}
set gates {}
set gate_clk {}
foreach region $regions {
  set names [expr {[dict exists $found $region] ? [dict get $found $region] : {}}]
  if {![llength $names]} {
    set expected [expr {$region eq "merge" ? "u_merge.u_gate.u_cell" : "g_channel\[[string range $region 8 end]\].u_channel.u_gate.u_cell"}]
    lappend faults "region $region has no regional gate ($expected is missing)"
    continue
  }
  if {[llength $names] > 1} {
    lappend faults "region $region has [llength $names] regional gates where one is expected: [join $names {, }]"
    continue
  }
  set gate [lindex $names 0]
  dict set gates $gate $region
  set latency [rise_latency [get_pins $gate/CLK] $core_clock latency]
  if {$latency eq ""} {
    lappend faults "the rising edge of $core_clock reaches $gate/CLK inverted or not at all"
    continue
  }
  dict set gate_clk $gate $latency
}
foreach region [dict keys $found] {
  if {$region ni $regions} { lappend faults "regional gate [dict get $found $region] belongs to no region" }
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
      if {$clock eq $core_clock && $root eq "tap" && [dict exists $gates $cell_name] && [get_property $pin name] eq "CLK"} {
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
if {$spef ne ""} {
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
  foreach name [lrange $bare 0 9] { lappend faults "clock net $name has no parasitics in [file tail $spef]" }
  if {[llength $bare] > 10} { lappend faults "[expr {[llength $bare] - 10}] more clock nets without parasitics" }
}

set stray {}
dict for {name latency} $sinks($core_clock) {
  if {![dict exists $root_of($core_clock) $name]} { lappend stray $name }
}
foreach name [lrange $stray 0 9] { lappend faults "$name takes $core_clock neither from a regional gate nor from a tap" }
if {[llength $stray] > 10} { lappend faults "[expr {[llength $stray] - 10}] more $core_clock registers outside the gates and taps" }

# groups, where each ungated register joins the tap beside the regional gate nearest to it along the trunk
dict for {gate region} $gates { set below($gate) {} }
set ungated_cells {}
dict for {name root} $root_of($core_clock) {
  if {$root eq "tap"} { dict set ungated_cells [string range $name 0 [string last / $name]-1] $name }
}
set gate_x {}
set cell_x {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $gates $name]} { dict set gate_x $name [lindex [$inst getLocation] 0] }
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
  dict lappend taps [expr {$nearest eq "" ? "all" : [dict get $gates $nearest]}] [dict get $sinks($core_clock) $name]
}
dict for {name root} $root_of($core_clock) {
  if {$root ne "tap"} { lappend below($root) [dict get $sinks($core_clock) $name] }
}

# gate enables in each mode: the worst setup and hold path to GATE, and the clock at both ends of the setup path
set enables {}
foreach mode $modes {
  set_mode $mode
  set mode_clock [clock_at_port core_clk]
  if {$mode_clock eq ""} {
    lappend faults "mode $mode has no clock at port core_clk"
    continue
  }
  dict for {gate region} $gates {
    set clk [rise_latency [get_pins $gate/CLK] $mode_clock $mode]
    if {$clk eq ""} {
      lappend faults "the rising edge of $mode_clock reaches $gate/CLK inverted or not at all in mode $mode"
      set clk none
    }
    set launch untimed
    set launch_clk untimed
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -to [get_pins $gate/GATE] -path_delay $delay -scenes $mode]
      set slack($check) untimed
      set worst ""
      foreach end $ends {
        set value [get_property $end slack]
        if {![string is double -strict $value]} { error "clock report: $check slack '$value' at $gate/GATE in mode $mode is no number" }
        if {$worst eq "" || $value < $slack($check)} {
          set slack($check) $value
          set worst $end
        }
      }
      if {$check ne "setup" || $worst eq ""} continue
      set start [get_property $worst startpoint]
      if {[get_property $start is_port]} {
        set launch [get_full_name $start]
        set launch_clk port
        continue
      }
      set start_cell [get_property $start instance]
      set launch [get_full_name $start_cell]
      set launch_clock [get_name [get_property $worst startpoint_clock]]
      set launch_clk ""
      foreach pin [get_pins -of_objects $start_cell] {
        if {[get_property $pin is_register_clock]} { set launch_clk [rise_latency $pin $launch_clock $mode] }
      }
      if {$launch_clk eq ""} {
        lappend faults "the rising edge of $launch_clock reaches no clock pin of $launch, which launches the enable of $gate in mode $mode"
        set launch_clk none
      }
    }
    lappend enables [list $region $gate $mode $slack(setup) $slack(hold) $clk $launch $launch_clk]
  }
}
set_mode func

# figures of the corner
proc stats_fields {stats} {
  if {![dict size $stats]} { return {0 none none none none} }
  list [dict get $stats count] {*}[lmap key {min max mean skew} { format %.4f [dict get $stats $key] }]
}

set records {}
proc record {args} {
  global records
  lappend records [join $args \t]
}
record corner $corner $condition
record database [file tail $::env(FLOW_INPUT)]
record parasitics $parasitics
foreach key [lsort [array names limit]] {
  record limit $key $limit($key) [expr {$key in {gated_share gate_enable_slack} ? "at least" : "at most"}]
}
record plan $tag_clock {*}$tag_plan
foreach clock [list $core_clock $tag_clock $bus_clock] {
  record clock $clock {*}[stats_fields [spread [dict values $sinks($clock)]]]
}
set gated 0
dict for {gate region} $gates {
  set clk [expr {[dict exists $gate_clk $gate] ? [format %.4f [dict get $gate_clk $gate]] : "none"}]
  record gate $region $gate $clk {*}[stats_fields [spread $below($gate)]]
  if {![llength $below($gate)]} { lappend faults "regional gate $gate clocks no register" }
  incr gated [llength $below($gate)]
}
set ungated 0
foreach region [lsort [dict keys $taps]] {
  record tap $region {*}[stats_fields [spread [dict get $taps $region]]]
  incr ungated [llength [dict get $taps $region]]
}
record flops $core_clock [dict size $sinks($core_clock)] $gated $ungated [llength $stray]
dict for {load count} $others { record load {*}$load $count }
foreach row $enables { record enable {*}$row }
foreach fault $faults {
  record fault $fault
  puts "clock fault ($corner): $fault"
}

set out [open $out_file w]
puts $out [join $records \n]
close $out
puts "clock report: corner $corner ($condition) written to $out_file with [llength $faults] faults"
