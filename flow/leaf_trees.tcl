# leaf trees of the nine gates and nine taps, built by the clock stage from the registers up: cluster drivers at
# the centres of their registers, region drivers at the centres of the clusters, and the root's own drivers
# beside it. Sourced by flow/cts.tcl, whose gates, centre, nearest_fence, move_tree_cell and net_capacitance it
# uses

proc pin_capacitance {iterm} {
  global pin_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_capacitances($key)]} {
    set port [lindex [get_lib_pins -quiet $key] 0]
    set pin_capacitances($key) [expr {$port eq "" ? 0.002 : [get_property $port capacitance]}]
  }
  return $pin_capacitances($key)
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# a load is {iterm x y fence capacitance}; the box and wire estimate of a set of loads with their driver at the centre
proc load_box {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc load_estimate {loads} {
  global cts
  lassign [load_box $loads] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set wire [expr {max($width + $height, 0.75 * sqrt([llength $loads] * $width * $height) + 0.5 * ($width + $height))}]
  set pins 0.0
  foreach load $loads { set pins [expr {$pins + [lindex $load 4]}] }
  expr {$pins + $wire * $cts(leaf_wire_capacitance)}
}

# loads cut along the longer side of their box into parts of even count
proc cut_loads {loads parts} {
  if {$parts <= 1 || [llength $loads] < 2} { return [list $loads] }
  lassign [load_box $loads] x0 y0 x1 y1
  set sorted [lsort -real -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $loads]
  set first [expr {$parts / 2}]
  set cut [expr {max(1, min([llength $sorted] - 1, int(round([llength $sorted] * double($first) / $parts))))}]
  concat [cut_loads [lrange $sorted 0 $cut-1] $first] [cut_loads [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# clusters within the load budget, and for the registers' level within the pin count and span as well
proc cluster_loads {loads budget {pins 0} {span 0}} {
  set parts [expr {int(ceil([load_estimate $loads] / $budget))}]
  if {$pins} { set parts [expr {max($parts, int(ceil([llength $loads] / double($pins))))}] }
  if {$span} {
    lassign [load_box $loads] x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) > $span} { set parts [expr {max($parts, 2)}] }
  }
  if {$parts <= 1} { return [list $loads] }
  set clusters {}
  foreach part [cut_loads $loads $parts] {
    if {[llength $part] > 1} {
      lappend clusters {*}[cluster_loads $part $budget $pins $span]
    } else {
      lappend clusters $part
    }
  }
  return $clusters
}

proc load_centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  set votes {}
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
    if {[lindex $load 3] ne ""} { dict incr votes [lindex $load 3] }
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $votes
}

# one driver at the centre of its loads, in their fence; returns it as a load of the level above
proc leaf_driver {name master_name loads} {
  global block db leaf_cells
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [output_pin $inst] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [load_centre $loads] x y votes
  move_tree_cell $inst $x $y $votes
  lassign [centre $inst] x y
  dict set leaf_cells $inst [list $x $y]
  set input [$inst findITerm A]
  list $input $x $y [[$inst getGroup] getName] [pin_capacitance $input]
}

# a driver whose net the placement parasitics put over the budget gives part of its loads to a copy
proc split_level {drivers budget} {
  global block
  estimate_parasitics -placement
  set result {}
  set split 0
  foreach driver $drivers {
    set inst [[lindex $driver 0] getInst]
    set net [[output_pin $inst] getNet]
    set capacitance [net_capacitance $net]
    if {$capacitance <= $budget} {
      lappend result $driver
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set group [[$iterm getInst] getGroup]
      lappend loads [list $iterm [microns $x] [microns $y] [expr {$group eq "NULL" ? "" : [$group getName]}] [pin_capacitance $iterm]]
    }
    set parts [cut_loads $loads [expr {min([llength $loads], int(ceil($capacitance / $budget)))}]]
    set master [[$inst getMaster] getName]
    set index 0
    foreach part $parts {
      if {$index} {
        lappend result [leaf_driver [$inst getName]_part$index $master $part]
        incr split
      } else {
        lassign [load_centre $part] x y votes
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [lsearch -exact -index 0 $part $iterm] < 0} { $iterm disconnect }
        }
        move_tree_cell $inst $x $y $votes
        lassign [centre $inst] x y
        lappend result [list [lindex $driver 0] $x $y [[$inst getGroup] getName] [lindex $driver 4]]
      }
      incr index
    }
  }
  list $result $split
}

# clock pins of a root's net by fence; a pin in no fence counts in the nearest, and the pins of fences that hold
# fewer than cts(leaf_fence_least) of the root's pins, the scan lockup latches that the scan stage puts beside
# the flops they feed in other regions, are far loads
proc root_loads {net} {
  global cts
  set fences {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set group [[$iterm getInst] getGroup]
    set fence [expr {$group eq "NULL" ? [nearest_fence $x $y] : [$group getName]}]
    dict lappend fences $fence [list $iterm $x $y $fence [pin_capacitance $iterm]]
  }
  set own {}
  set far {}
  dict for {fence loads} $fences {
    if {[llength $loads] >= $cts(leaf_fence_least)} { dict set own $fence $loads } else { lappend far {*}$loads }
  }
  list $own $far
}

# cells that leaf_driver places record where they were meant to stand, so that the legalizer's moves are reported
set leaf_cells {}
set leaf_roots {}
set leaf_splits 0
set far_cells 0

proc leaf_tree {root root_inst net levels} {
  global cts block db leaf_roots leaf_splits far_cells leaf_cells
  lassign [root_loads $net] own far

  # clusters of registers, each with a driver at its centre
  set bottom [lindex $levels end]
  set depth [llength $levels]
  set drivers {}
  set count 0
  dict for {fence loads} $own {
    foreach cluster [cluster_loads $loads [dict get $cts(leaf_load) $bottom] $cts(leaf_pins) $cts(leaf_cluster_span)] {
      lappend drivers [leaf_driver clock_level${depth}_${root}_[incr count] $bottom $cluster]
    }
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    lassign [split_level $drivers [dict get $cts(leaf_load) $bottom]] drivers split
    incr leaf_splits $split
  }
  set counts [list [llength $drivers]]

  # region drivers, each over part of one fence's drivers below
  for {set level [expr {$depth - 1}]} {$level > 1} {incr level -1} {
    set master [lindex $levels $level-1]
    set by_fence {}
    foreach driver $drivers { dict lappend by_fence [lindex $driver 3] $driver }
    set drivers {}
    set count 0
    dict for {fence loads} $by_fence {
      foreach cluster [cluster_loads $loads [dict get $cts(leaf_load) $master]] {
        lappend drivers [leaf_driver clock_level${level}_${root}_[incr count] $master $cluster]
      }
    }
    for {set pass 0} {$pass < 2} {incr pass} {
      lassign [split_level $drivers [dict get $cts(leaf_load) $master]] drivers split
      incr leaf_splits $split
    }
    set counts [linsert $counts 0 [llength $drivers]]
  }

  # the cells below the root's drivers stand halfway from the root to their loads, so that the wire through a gap
  # to the south band is shared between the root's driver and them; the legalizer keeps each in its fence
  lassign [centre $root_inst] x y
  set moved {}
  foreach driver $drivers {
    set inst [[lindex $driver 0] getInst]
    lassign [centre $inst] x1 y1
    set group [$inst getGroup]
    move_tree_cell $inst [expr {($x + $x1) / 2}] [expr {($y + $y1) / 2}] [list [$group getName] 1]
    dict set leaf_cells $inst [centre $inst]
    lappend moved [lreplace $driver 1 2 {*}[centre $inst]]
  }
  set drivers $moved

  # the root's own drivers stand beside it, each over a part of the level below that its load allows counting the
  # wire from the root. They keep the fence where the root stands: pulled into their loads' fence, the south
  # band's driver would stand at the top of its gap, 0.66 mm from the gate, which drives 0.15 pF no faster than
  # 0.7 ns at ss
  set master [lindex $levels 0]
  set budget [dict get $cts(leaf_load) $master]
  set y [expr {$y + $cts(leaf_root_offset)}]
  set home [nearest_fence $x $y]
  set most [expr {max(1, int($cts(leaf_root_load) / [get_property [lindex [get_lib_pins $master/A] 0] capacitance]))}]
  for {set parts 1} {$parts < $most} {incr parts} {
    set worst 0.0
    foreach part [cut_loads $drivers $parts] {
      set worst [expr {max($worst, [load_estimate [linsert $part 0 [list "" $x $y "" 0.0]]])}]
    }
    if {$worst <= $budget} break
  }
  set root_cells {}
  set count 0
  foreach part [cut_loads $drivers $parts] {
    set driver [leaf_driver clock_level1_${root}_[incr count] $master $part]
    set inst [[lindex $driver 0] getInst]
    move_tree_cell $inst $x $y [list $home 1]
    dict set leaf_cells $inst [centre $inst]
    [$inst findITerm A] connect $net
    lappend root_cells $inst
  }
  set counts [linsert $counts 0 [llength $root_cells]]

  # far loads on a chain of buffers from beside the root, one every cts(leaf_far_step) microns, each in the fence
  # it stands nearest and the last in its loads' fence
  set chains {}
  foreach load $far { dict lappend chains [lindex $load 3] $load }
  dict for {fence loads} $chains {
    lassign [load_centre $loads] x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x) + abs($y1 - $y)) / $cts(leaf_far_step))))}]
    set input $net
    for {set step 1} {$step <= $steps} {incr step} {
      set inst [odb::dbInst_create $block [$db findMaster $cts(repeater)] clock_far_${root}_${fence}_$step]
      set output [odb::dbNet_create $block [$inst getName]_out]
      $output setSigType CLOCK
      [$inst findITerm A] connect $input
      [output_pin $inst] connect $output
      set fraction [expr {($step - 1) / double($steps)}]
      move_tree_cell $inst [expr {$x + ($x1 - $x) * $fraction}] [expr {$y + ($y1 - $y) * $fraction}] [expr {$step == $steps ? [list $fence 1] : {}}]
      dict set leaf_cells $inst [centre $inst]
      set input $output
      incr far_cells
    }
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $input
    }
  }
  dict set leaf_roots $root $root_cells
  puts "leaf tree $root: [join $counts { / }] cells by level from the root, [llength $far] far loads"
}

dict for {region gate} $gates {
  leaf_tree gate_$region $gate [[$gate findITerm GCLK] getNet] $cts(leaf_levels)
  set tap [$block findInst clock_tap_$region]
  leaf_tree tap_$region $tap [[$tap findITerm X] getNet] $cts(leaf_levels)
}

# legalized with the rest; the report gives each driver's move from where it was meant to stand
global_connect
detailed_placement
set largest 0.0
set mover ""
dict for {inst meant} $leaf_cells {
  lassign [centre $inst] x y
  set move [expr {abs($x - [lindex $meant 0]) + abs($y - [lindex $meant 1])}]
  if {$move > $largest} {
    set largest $move
    set mover [$inst getName]
  }
}
puts [format "leaf trees: %d cells, %d split off overloaded drivers, %d on far loads; largest move %.1f um (%s)" \
  [dict size $leaf_cells] $leaf_splits $far_cells $largest $mover]

estimate_parasitics -placement
report_leaf_levels $::env(FLOW_REPORTS)/cts_leaf_trees.txt [format "largest move in legalization %.1f um (%s)" $largest $mover]
