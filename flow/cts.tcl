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

# the row that the floorplan kept free takes the trunk's stages
set trunk_row_y [microns [[[dict get $gates merge] getBBox] yMin]]
set trunk_orient [[dict get $gates merge] getOrient]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || abs([microns [$box yMin]] - $trunk_row_y) > 0.01} continue
  odb::dbBlockage_destroy $blockage
}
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

# a trunk stage of one or more cells side by side, driving its net in parallel
proc trunk_cell {name master_name x input output {count 1}} {
  global block db trunk_cells trunk_row_y trunk_orient
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  for {set copy 0} {$copy < $count} {incr copy} {
    set inst [odb::dbInst_create $block $master [expr {$copy ? "${name}_copy$copy" : $name}]]
    $inst setOrient $trunk_orient
    set centre [expr {[dbu $x] + ($copy + 0.5 - $count / 2.0) * $width}]
    $inst setLocation [row_slot [dbu $trunk_row_y] $centre $width] [dbu $trunk_row_y]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      $iterm connect [expr {[$iterm isOutputSignal] ? $output : $input}]
    }
    lappend trunk_cells $inst
  }
}

# the feed: the pin's cell, and one stage at cts(feed_reach) that drives the root net to the middle. The board's
# driver sees the pin cell's input, so that cell stays single
set core_sinks [$source_net getITerms]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {[microns [$pin_box xMax]] + $cts(port_reach)}]
set feed [trunk_net clock_feed_0]
trunk_cell clock_feed_0 $cts(buffer) $port_x $source_net $feed
set root_net [trunk_net clock_feed_1]
trunk_cell clock_feed_1 $cts(buffer) [expr {$port_x + $cts(feed_reach)}] $feed $root_net $cts(feed_parallel)

# each half: a stage beside the merge gate drives the wire to the half's innermost gate, where the line stage
# stands and drives one wire past the half's four gates. No stage ends at a branch, so the farthest gate is four
# stages from the pin
set west {}
set east {}
for {set i 0} {$i < 8} {incr i} {
  lassign [centre [dict get $gates $i]] x
  if {$x < $middle} { lappend west [list $i $x] } else { lappend east [list $i $x] }
}
if {[llength $west] != 4 || [llength $east] != 4} { error "expected four channel gates a side" }

set leaf_nets {}
set merge_width [microns [[[dict get $gates merge] getMaster] getWidth]]
foreach side {west east} sign {-1 1} {
  set xs [lsort -real [lmap gate [set $side] { lindex $gate 1 }]]
  set inner [expr {$sign < 0 ? [lindex $xs end] : [lindex $xs 0]}]
  set root_x [expr {$middle + $sign * ($cts(tap_offset) + $merge_width + $cts(root_offset))}]
  set half_net [trunk_net clock_trunk_${side}_1]
  trunk_cell clock_trunk_${side}_1 $cts(buffer) $root_x $root_net $half_net $cts(root_parallel)
  set line_net [trunk_net clock_trunk_${side}_2]
  trunk_cell clock_trunk_${side}_2 $cts(buffer) [expr {$inner - $sign * $cts(line_offset)}] $half_net $line_net $cts(line_parallel)
  foreach gate [set $side] { dict set leaf_nets [lindex $gate 0] $line_net }
}

# the merge region's trees are the deepest, so its gate takes the root net, two stages ahead of the channels' gates.
# Its leaves are evened out with the rest: behind the root net's edge the smallest delay cell takes twice what the
# merge gate lacks at ss (trunk budget)
dict set leaf_nets merge $root_net

# an even number of inverters reaches every gate
proc stages_to {net} {
  set count 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}
dict for {region leaf} $leaf_nets {
  if {[stages_to $leaf] % 2} { error "the trunk to region $region has an odd number of inverters" }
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

# the trunk is the plan's own: repair keeps it, and it routes at double width. Double spacing as well gave the same
# routes, which step from track to track beside every power stripe, and 0.04 ns more insertion (run r12a)
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
create_ndr -name clock_trunk -width [list $cts(ndr_layers) *2]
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

# leaf trees below the gates and taps, unless the script builds them, and the tagger and APB trees from their pins
set leaves {}
if {$cts(leaf_builder) eq "builder"} {
  dict for {region gate} $gates {
    lappend leaves [[[$gate findITerm GCLK] getNet] getName] [[lindex [dict get $taps $region] 1] getName]
  }
} elseif {$cts(leaf_builder) ne "script"} {
  error "cts(leaf_builder) is $cts(leaf_builder), not script or builder"
}
lappend leaves [[[$block findBTerm tag_clk] getNet] getName] [[[$block findBTerm apb_pclk] getNet] getName]
clock_tree_synthesis -clk_nets $leaves -buf_list $cts(leaf_buffers) -max_skew $cts(max_skew) -max_slew $cts(max_slew) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)

set ::clock_tree_built 1
read_modes

# the tree builder puts its cells where rows are empty, which left half of the leaf drivers over 100 um from
# their registers (run r04); a leaf driver that stands further than the reach from the centre of its registers
# gets a buffer at that centre, in the fence that most of them are in, and drives only the wire to it
proc leaf_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match *clkbuf* $master] && ![string match *clkinv* $master]} continue
    set below {}
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set below [leaf_cells [$out getNet]] }
    }
    if {[llength $below]} { lappend found {*}$below } else { lappend found $inst }
  }
  return $found
}
# the fence nearest to a point, for a buffer whose registers are in no fence
proc nearest_fence {x y} {
  set nearest ""
  set name ""
  foreach group [[ord::get_db_block] getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      set dx [expr {max([microns [$box xMin]] - $x, $x - [microns [$box xMax]], 0)}]
      set dy [expr {max([microns [$box yMin]] - $y, $y - [microns [$box yMax]], 0)}]
      if {$nearest eq "" || $dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
        set name [$group getName]
      }
    }
  }
  return $name
}

# the given registers' clock pins, each {name x y group iterm}, move from the leaf driver inst, whose output net
# is out, to a copy of it on the same input; the clock stage below moves both to the centres of their registers.
# A buffer at each half's centre, as before, put one level more in front of those registers, which were then the
# latest of the core clock by 0.2 to 0.35 ns (runs r09 to r12g)
proc leaf_copy {inst out pins} {
  global split block
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_half]
  set net [odb::dbNet_create $block [$out getName]_half]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  foreach iterm [$copy getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
  foreach pin $pins {
    set iterm [lindex $pin 4]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  incr split
}

# where a leaf driver's registers spread over more than the span, they are halved along the longer side, and
# the second half gets a copy of the driver
set split 0
set halved 0
foreach root $leaves {
  foreach inst [leaf_cells [$block findNet $root]] {
    set out ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
    if {$out eq "" || $out eq "NULL"} continue
    set pins {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set group [[$iterm getInst] getGroup]
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [microns $x] [microns $y] \
        [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm]
    }
    if {[llength $pins] < 2} continue
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $cts(leaf_span)} continue
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    leaf_copy $inst $out [lrange $sorted $half end]
    incr halved
  }
}
puts "clock leaves: $halved leaves over $cts(leaf_span) um halved, the second halves on $split copies of their drivers"

# the tree builder's cells join no fence, so the legalizer had put them in the channels outside the fences, up to
# 1.1 mm from their loads (run r06). Each leaf driver moves to the centre of its registers and each cell between
# the root and the leaves halfway from its driver to the centre of its loads, top down; the cells on the roots move
# beside their gate or tap, since moved to their loads they had left the tagger clock's port net 2 mm long (run
# record C03), and left where the tree builder put them the merge gate drove 0.1 pF of wire. A leaf driver joins
# the fence that most of its registers are in, any other cell the fence where it stands, or the nearest: in the
# fence of its loads, a tagger tree cell between the fences had been legalized 1.05 mm from its place (run r22)
proc load_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set votes {}
  set leaf 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[tree_cell [[$cell getMaster] getName]]} { set leaf 0 }
      lassign [centre $cell] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      set group [$cell getGroup]
      if {$group ne "NULL"} { dict incr votes [$group getName] }
    }
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $votes $leaf
}

# a cell goes to the point of its fence nearest to where it is asked for: asked for outside its fence, the
# legalizer had taken a tagger tree cell 1.05 mm away, leaving its net at 0.37 pF (run r22)
proc move_tree_cell {inst x y votes} {
  global block
  if {[dict size $votes]} {
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $votes]] 0]
  } else {
    set best [nearest_fence $x $y]
  }
  set master [$inst getMaster]
  set half_width [expr {[microns [$master getWidth]] / 2}]
  set half_height [expr {[microns [$master getHeight]] / 2}]
  set nearest ""
  foreach box [[[$block findGroup $best] getRegion] getBoundaries] {
    set box_x [expr {min(max($x, [microns [$box xMin]] + $half_width), [microns [$box xMax]] - $half_width)}]
    set box_y [expr {min(max($y, [microns [$box yMin]] + $half_height), [microns [$box yMax]] - $half_height)}]
    set distance [expr {abs($box_x - $x) + abs($box_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set point [list $box_x $box_y]
    }
  }
  lassign $point x y
  $inst setLocation [dbu [expr {$x - $half_width}]] [dbu [expr {$y - $half_height}]]
  $inst setPlacementStatus PLACED
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] ne $best} { $group removeInst $inst }
  if {[$inst getGroup] eq "NULL"} { [$block findGroup $best] addInst $inst }
}

set levels {}
set nets [lmap root $leaves { $block findNet $root }]
set level 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![tree_cell $master] || [string match *sdlclkp* $master] || [$inst getPlacementStatus] eq "FIRM"} continue
      dict lappend levels $level $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
    }
  }
  set nets $next
  incr level
}
set moved 0
foreach level [dict keys $levels] {
  foreach inst [dict get $levels $level] {
    lassign [load_centre $inst] x y votes leaf
    if {$x eq "" || !$leaf} continue
    move_tree_cell $inst $x $y $votes
    incr moved
  }
}
foreach level [lsort -integer [dict keys $levels]] {
  foreach inst [dict get $levels $level] {
    lassign [load_centre $inst] x y votes leaf
    if {$x eq "" || $leaf} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] x0 y0
    if {$level == 0} {
      move_tree_cell $inst $x0 $y0 {}
    } else {
      move_tree_cell $inst [expr {($x + $x0) / 2}] [expr {($y + $y0) / 2}] {}
    }
    incr moved
  }
}
detailed_placement
puts "clock tree cells: $moved moved towards their loads, in [dict size $levels] levels"

# moved to their registers, the leaf drivers spread their drivers' nets over both bands: 29 of them, each driven by
# one clkinv_16 over 16 to 44 leaf drivers, carried 0.6 to 0.73 pF and broke the 0.5 ns slew limit at ss (runs r09
# and r10). A tree cell whose net the placement parasitics put over cts(max_net_cap) drives only part of its loads:
# they are cut along the longer side of their box into as many parts as the limit asks, and each further part gets
# a copy of the cell on the same input, every cell halfway from its driver to its part's centre. Levels are taken
# deepest first, so that the copies count in the net above. A cell that a port, a gate or the trunk drives is not
# copied, since its driver is no cell of the tree builder's (a copied tagger root overloaded the port, run r07u)
proc net_capacitance {net} {
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} { error "net_capacitance: no slow scene" }
  set found [get_nets -quiet [$net getName]]
  if {![llength $found]} { error "net_capacitance: the timer has no net [$net getName]" }
  expr {[$found capacitance $scene max] * 1e12}
}

proc cut_parts {pins parts} {
  if {$parts <= 1 || [llength $pins] < 2} { return [list $pins] }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
  set first [expr {$parts / 2}]
  set cut [expr {max(1, min([llength $sorted] - 1, int(round([llength $sorted] * double($first) / $parts))))}]
  concat [cut_parts [lrange $sorted 0 $cut-1] $first] [cut_parts [lrange $sorted $cut end] [expr {$parts - $first}]]
}

set copies 0
set copied 0
set repeaters 0
estimate_parasitics -placement
foreach level [lsort -integer -decreasing [dict keys $levels]] {
  foreach inst [dict get $levels $level] {
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
    if {$output eq "" || $output eq "NULL"} continue
    set capacitance [net_capacitance $output]
    if {$capacitance <= $cts(max_net_cap)} continue
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [[[$driver getInst] getMaster] getName]] ||
        [string match *sdlclkp* [[[$driver getInst] getMaster] getName]] || [[$driver getInst] getPlacementStatus] eq "FIRM"} {
      puts "clock copies: [$inst getName] drives [format %.3f $capacitance] pF and is not copied, since no tree cell drives it"
      continue
    }
    set pins {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] x y
      lappend pins [list $iterm $x $y]
    }
    # a single load is reached by the wire alone, which a copy cannot shorten: a buffer halfway drives the far half
    # (a scan lockup latch 2.1 mm from the rest of its tree, 0.52 ns of slew at ss in run r12e)
    if {[llength $pins] < 2} {
      lassign [lindex $pins 0] iterm x y
      lassign [centre $inst] x1 y1
      set group [[$iterm getInst] getGroup]
      set votes [expr {$group eq "NULL" ? {} : [list [$group getName] 1]}]
      set repeater [insert_buffer -buffer_cell $cts(repeater) -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {($x + $x1) / 2}] [expr {($y + $y1) / 2}]] -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters]
      set repeater [sta::sta_to_db_inst $repeater]
      move_tree_cell $repeater [expr {($x + $x1) / 2}] [expr {($y + $y1) / 2}] $votes
      incr repeaters
      puts "clock copies: [$inst getName] drives [format %.3f $capacitance] pF to one load, [format %.0f [expr {abs($x - $x1) + abs($y - $y1)}]] um away, through a buffer halfway"
      continue
    }
    set leaf_cell [lindex [load_centre $inst] 3]
    set parts [expr {min([llength $pins], int(ceil($capacitance / $cts(max_net_cap))))}]
    lassign [centre [$driver getInst]] x0 y0
    set index 0
    foreach part [cut_parts $pins $parts] {
      if {$index == 0} {
        set cell $inst
      } else {
        set cell [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$index]
        set net [odb::dbNet_create $block [$output getName]_part$index]
        $net setSigType CLOCK
        [$cell findITerm A] connect $input
        foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
        foreach pin $part {
          set iterm [lindex $pin 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set sum_x 0.0
      set sum_y 0.0
      set votes {}
      foreach pin $part {
        set sum_x [expr {$sum_x + [lindex $pin 1]}]
        set sum_y [expr {$sum_y + [lindex $pin 2]}]
        set group [[[lindex $pin 0] getInst] getGroup]
        if {$group ne "NULL"} { dict incr votes [$group getName] }
      }
      set x [expr {($x0 + $sum_x / [llength $part]) / 2}]
      set y [expr {($y0 + $sum_y / [llength $part]) / 2}]
      move_tree_cell $cell $x $y [expr {$leaf_cell ? $votes : {}}]
      incr index
    }
    incr copied
    puts "clock copies: [$inst getName] drove [format %.3f $capacitance] pF over [llength $pins] loads, now $parts cells"
  }
  global_connect
  estimate_parasitics -placement
}
detailed_placement
set worst 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![tree_cell $master] || [string match *sdlclkp* $master] || [$inst getPlacementStatus] eq "FIRM"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set worst [expr {max($worst, [net_capacitance [$iterm getNet]])}] }
  }
}
puts "clock copies: $copied cells over [format %.2f $cts(max_net_cap)] pF copied $copies times, $repeaters buffers to far single loads; most on a tree cell's net now [format %.3f $worst] pF"

# a leaf whose registers' mean arrival is earlier than its tree's mean by more than the balance tolerance gets a
# delay cell in front of its driver, in its fence: the copied parts that now drive light nets, and the leaves of
# one or a few registers, reached their registers up to 0.35 ns before the rest of their tree (runs r12e to r12g)
delay_early_leaves $leaves -placement clock_delay_leaf


if {$cts(leaf_builder) eq "script"} { source flow/leaf_trees.tcl }

# the tree builder balances each leaf tree alone, so the gated trees and the taps are evened out here on
# placement parasitics, and again on the global routes
balance_clock_trees -placement cts $cts(balance_passes)
if {$cts(leaf_balance_passes)} { balance_clock_leaves -placement cts $cts(leaf_balance_passes) }

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/cts_tree_timing.txt

# timing repair behind the tree; setup is repaired again after the hold buffers and their legalization, which had
# left -0.007 ns at an SRAM data input (run r12e)
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/cts_timing.txt
report_design_area
keep_clock_layers

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
