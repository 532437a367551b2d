source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
read_mode $place(mode)
placement_rules
set_routing_layers -signal $groute(signal_layers) -clock $groute(clock_layers)
set block [ord::get_db_block]
set db [ord::get_db]

# regions and their gates, found by name; the trunk runs along the gates' row
set gates {}
foreach inst [$block getInsts] {
  if {![string match $synth(clock_gate) [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_channel\[(\d+)\]\.u_channel\.u_gate\.} $name -> i]} {
    dict set gates $i $inst
  } elseif {[string match u_merge.u_gate.* $name]} {
    dict set gates merge $inst
  }
}
if {[dict size $gates] != 9} { error "expected nine regional gates, found [dict size $gates]" }

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [centre [dict get $gates merge]] middle trunk_y
set clock_port [$block findBTerm core_clk]
set source_net [$clock_port getNet]

# trunk cells and nets; every cell stands on the trunk line and is legalized with the rest
set trunk_cells {}
set trunk_nets {}
# a net never takes a cell's name, since netlist readers refuse a wire and a cell of one name
proc trunk_net {name} {
  global block trunk_nets
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  lappend trunk_nets $net
  return $net
}

proc trunk_cell {name master_name x input output} {
  global block db trunk_cells trunk_y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}]] [dbu [expr {$trunk_y - 1.36}]]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    $iterm connect [expr {[$iterm isOutputSignal] ? $output : $input}]
  }
  lappend trunk_cells $inst
  return $inst
}

# a run of wire from x0 to x1, repeated every cts(step) microns; returns the net at its far end
proc run_count {x0 x1} {
  global cts
  expr {max(1, int(ceil(abs($x1 - $x0) / $cts(step))))}
}

proc trunk_run {name input x0 x1 {count 0}} {
  global cts
  if {!$count} { set count [run_count $x0 $x1] }
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set next [trunk_net ${name}_$k]
    trunk_cell ${name}_$k $cts(buffer) $x $net $next
    set net $next
  }
  return $net
}

# feed from the west pin to the root in the middle, with its first buffer at the pin
set core_sinks [$source_net getITerms]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {[microns [$pin_box xMax]] + $cts(port_reach)}]
set feed [trunk_net clock_feed_0]
trunk_cell clock_feed_0 $cts(buffer) $port_x $source_net $feed
set feed_count [run_count $port_x $middle]
if {[string match *inv* $cts(buffer)]} {
  set xs [lrange [lsort -real [lmap leaf [dict values $gates] { lindex [centre $leaf] 0 }]] 0 3]
  set half [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
  set pair [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set trunk_count [expr {[run_count $middle $half] + [run_count $half $pair]}]
  if {(1 + $feed_count + $trunk_count) % 2} { incr feed_count }
}
set root_net [trunk_run clock_feed $feed $port_x $middle $feed_count]

# balanced one-dimensional tree: each half splits at the middle of its gates, then at the middle of each pair,
# whose buffer drives both gates of the pair
set west {}
set east {}
for {set i 0} {$i < 8} {incr i} {
  lassign [centre [dict get $gates $i]] x
  if {$x < $middle} { lappend west [list $i $x] } else { lappend east [list $i $x] }
}
if {[llength $west] != 4 || [llength $east] != 4} { error "expected four channel gates a side" }

set leaf_nets {}
proc trunk_split {name input x0 leaves} {
  global leaf_nets
  set xs [lmap leaf $leaves { lindex $leaf 1 }]
  set x1 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  if {[llength $leaves] == 1} {
    dict set leaf_nets [lindex $leaves 0 0] $input
    return {}
  }
  set node [trunk_run $name $input $x0 $x1]
  set half [expr {[llength $leaves] / 2}]
  set sorted [lsort -real -index 1 $leaves]
  set lengths [trunk_split ${name}_a $node $x1 [lrange $sorted 0 $half-1]]
  trunk_split ${name}_b $node $x1 [lrange $sorted $half end]
  linsert $lengths 0 [expr {abs($x1 - $x0)}]
}
set lengths [trunk_split clock_trunk_west $root_net $middle $west]
trunk_split clock_trunk_east $root_net $middle $east

# the merge region's tree is the largest and deepest, so its gate takes the clock from the root itself, through
# one more inverter where the root is out of phase, and the channels' leaf trees are evened out to it afterwards
if {[string match *inv* $cts(buffer)] && $feed_count % 2 == 0} {
  set merge_net [trunk_net clock_trunk_merge_1]
  trunk_cell clock_trunk_merge_1 $cts(buffer) [expr {$middle + $cts(tap_offset)}] $root_net $merge_net
  dict set leaf_nets merge $merge_net
} else {
  dict set leaf_nets merge $root_net
}

# inverters stand in pairs, so every gate sees the clock in phase
proc stages_to {net} {
  set count 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    incr count
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return $count
}
dict for {region leaf} $leaf_nets {
  if {[stages_to $leaf] % 2 && [string match *inv* $cts(buffer)]} { error "the trunk to region $region has an odd number of inverters" }
}

# each leaf drives its gate and, beside it, the tap of the region's ungated registers
set taps {}
dict for {region gate} $gates {
  set leaf [dict get $leaf_nets $region]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  lassign [centre $gate] x
  set tap_net [trunk_net clock_tap_$region]
  trunk_cell clock_tap_$region $cts(tap_buffer) [expr {$x + $cts(tap_offset)}] $leaf $tap_net
  dict set taps $region [list $x $tap_net]
}

# every ungated register moves to the tap of the nearest region
set moved 0
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {[string match $synth(clock_gate) [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x
  set best ""
  dict for {region tap} $taps {
    set distance [expr {abs([lindex $tap 0] - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set tap_net [lindex $tap 1]
    }
  }
  $iterm disconnect
  $iterm connect $tap_net
  incr moved
}
if {[$source_net getITermCount] != 1} { error "core_clk still drives [expr {[$source_net getITermCount] - 1}] pins besides the feed" }
puts "clock trunk: [llength $trunk_cells] cells, [llength $trunk_nets] nets, $moved ungated registers on nine taps"

# the trunk is the plan's own: repair keeps it, and it routes at double width and spacing
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
create_ndr -name clock_trunk -width [list $cts(ndr_layers) *2] -spacing [list $cts(ndr_layers) *2]
foreach net [concat [list $source_net] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
# the tap nets are roots of leaf trees, which the tree builder leaves alone under dont_touch
set tap_nets [lmap tap [dict values $taps] { lindex $tap 1 }]
set kept {}
foreach net [concat [list $source_net] $trunk_nets] {
  if {$net ni $tap_nets} { lappend kept [$net getName] }
}
set_dont_touch $kept

# leaf trees below the gates and taps, and the tagger and APB trees from their pins
set leaves {}
dict for {region gate} $gates {
  lappend leaves [[[$gate findITerm GCLK] getNet] getName] [[lindex [dict get $taps $region] 1] getName]
}
lappend leaves [[[$block findBTerm tag_clk] getNet] getName] [[[$block findBTerm apb_pclk] getNet] getName]
clock_tree_synthesis -clk_nets $leaves -buf_list $cts(leaf_buffers) -max_skew $cts(max_skew) \
  -sink_clustering_size $cts(cluster_size)

set ::clock_tree_built 1
read_mode $place(mode)

# the registers below a tree root, through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *clkbuf* [[$inst getMaster] getName]] || [string match *clkinv* [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

# the tree builder balances each leaf tree alone, so the gated trees and the taps are evened out here, each
# early tree getting delay cells at its root until its mean arrival is within the tolerance of the latest
# tree's mean before any cell was added
set roots {}
dict for {region gate} $gates {
  dict set roots gate_$region [list [$gate getName]/CLK [tree_sinks [[$gate findITerm GCLK] getNet]]]
  dict set roots tap_$region [list clock_tap_$region/A [tree_sinks [lindex [dict get $taps $region] 1]]]
}
set added 0
for {set pass 0} {$pass < $cts(balance_passes)} {incr pass} {
  estimate_parasitics -placement
  set means {}
  dict for {name root} $roots { dict set means $name [mean_arrival [lindex $root 1]] }
  if {$pass == 0} { set latest [tcl::mathfunc::max {*}[dict values $means]] }
  set changed 0
  dict for {name mean} $means {
    set deficit [expr {$latest - $mean}]
    if {$deficit <= $cts(balance_tolerance)} continue
    set cell ""
    foreach {master delay} $cts(delay_cells) {
      if {$delay <= $deficit} {
        set cell $master
        break
      }
    }
    if {$cell eq ""} continue
    set pin [lindex [dict get $roots $name] 0]
    set load [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
    set net [[$load findITerm [lindex [split $pin /] 1]] getNet]
    set box [$load getBBox]
    unset_dont_touch [get_cells [$load getName]]
    unset_dont_touch [get_nets [$net getName]]
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name clock_delay_$name -net_name clock_delay_net_$name]
    set_dont_touch [list $inst $load]
    set_dont_touch [get_nets -of_objects [get_pins $pin]]
    set_dont_touch [get_nets [$net getName]]
    incr added
    incr changed
  }
  puts [format "clock balance pass %d: target %.3f ns, means %.3f to %.3f ns, %d delay cells added" $pass $latest \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $changed]
  if {!$changed} break
  detailed_placement
}
puts "clock balance: $added delay cells in all"

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/cts_tree_timing.txt

# timing repair behind the tree
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/cts_timing.txt
report_design_area

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
