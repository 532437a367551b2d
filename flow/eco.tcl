source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
set ::clock_tree_built 1
read_modes
placement_rules
set_routing_layers -signal $groute(signal_layers) -clock $groute(clock_layers)

# the tagger inputs' capture registers get their clock up to 0.35 ns later in sign-off's timing than in the
# flow's (run r05), so their hold is repaired against a minimum input delay smaller by a margin; the final
# stage times the constraints as they stand
set_input_delay -clock tag_clk -min [expr {2.5 - $eco(tag_input_hold_margin)}] [get_ports {tag_valid[*] tag_data[*]}]

# the repair and the last report aim at the slew that sign-off's extraction reads as the constraints' limit; the
# final stage times the constraints' own limit
foreach mode {shift func} {
  set_mode $mode
  set_max_transition [expr {0.5 / $final(signoff_slew_ratio)}] [current_design]
}

# the routed repair legalizes each cell it adds inside its fence. Channel 1's fence beside the write pins of its
# SRAM stood 94% full, so its hold buffers and repeaters went 200 to 790 um from their pins, up to 1.44 ns of
# slew, and the rounds that mended those slews broke setup by up to 7.9 ns and were undone (trial r22c, with the
# latches of run r22a). During the repair no cell keeps to a fence, and a new cell takes the nearest free site,
# in the free strip beside its fence if need be. Afterwards each cell keeps to the fence it stands in, and one
# across a fence's edge to none: legalized back into its full fence, such cells went up to 272 um and cost
# 0.99 ns of setup (trial r22d)
proc lift_fences {} {
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    dict set fences [$group getName] [list [$region getRegionType] $boxes [lmap inst [$group getInsts] { $inst getName }]]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  set block [ord::get_db_block]
  dict for {name entry} $fences {
    lassign $entry type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} { $group addInst $inst }
    }
  }
  set left 0
  set joined 0
  set across 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set group [$inst getGroup]
    if {$group ne "NULL" && ![inside_region $group {*}$edges]} {
      $group removeInst $inst
      incr left
    }
    if {[$inst getGroup] ne "NULL"} continue
    foreach group [$block getGroups] {
      if {[inside_region $group {*}$edges]} {
        $group addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] eq "NULL" && [in_any_region {*}$edges]} { incr across }
  }
  puts "eco: fences back; $left cells left their fence, $joined joined the fence they stand in, $across stand across a fence's edge"
}

# the last setup and hold misses are mended on the routed design, against wires extracted with the maximum-RC
# rules, which bind setup and slew at the slow corner; the fast corner's hold is timed on the same wires here
# and on minimum RC in the final stage
foreach {layer ohms} $final(cut_resistance) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
set fences [lift_fences]
repair_on_extracted [dict get $final(extraction_rules) max] $eco(setup_margin) $eco(hold_margin)

# the scan enable's nets, which the case analysis leaves untimed above, get their slew repaired with it free: the
# routes left 19 of their pins over the limit at ss after the repair above (run r14q)
with_scan_enable_free { repair_limits_on_extracted [dict get $final(extraction_rules) max] }

restore_fences $fences

# nets still over the slew limit at ss, with the scan enable free
proc slew_violators {} {
  set spef $::env(FLOW_REPORTS)/eco_max.spef
  extract_corner max $spef
  foreach scene {slow slow_shift} { read_spef -corner $scene $spef }
  set report $::env(FLOW_REPORTS)/eco_slew_pins.txt
  with_scan_enable_free { report_check_types -max_slew -violators > $report }
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} { error "eco: unparsed line of the slew report: $line" }
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
  dict keys $nets
}

# the eighth size of a buffer or inverter under it, or nothing
proc stronger {master} {
  if {![regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|clkinv))_(\d+)$} [$master getName] -> family size] || $size >= 8} { return "" }
  [ord::get_db] findMaster ${family}_8
}

# the next size of any other combinational cell of the kit, or nothing. A flop or latch keeps its size: one made
# larger in two rounds was legalized 144 um away, and its scan input's net then stood at 0.86 ns (run r20b)
proc next_size {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> family size]} { return "" }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK CLK_N GATE GATE_N}} { return "" }
  }
  foreach step {1 2 4 8 16} {
    if {$step <= $size} continue
    set found [[ord::get_db] findMaster ${family}_$step]
    if {$found ne "NULL"} { return $found }
  }
  return ""
}

proc centre_of_loads {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} { return {} }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# what the routed rounds leave over the limit is mended by hand, the clock trunk's fixed cells aside: a buffer or
# inverter that drives such a net from another buffer or inverter takes the eighth size, and moves to the centre of
# its loads if it stands over 100 um from them and its own input gets no longer; a combinational driver takes its
# next size. The routed repair had put one 240 um south of its loads on the scan enable's tree (run r14r:
# 16 pins up to 1.51 ns). Only those cells are legalized, and their nets are routed again
set block [ord::get_db_block]
set nets [slew_violators]
set resized {}
for {set pass 1} {$pass <= $eco(mend_passes) && [llength $nets]} {incr pass} {
  global_route -start_incremental
  set changed {}
  set original {}
  foreach name $nets {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {[$net isDoNotTouch] || [$driver isDoNotTouch] || [$driver getPlacementStatus] in {FIRM FIXED LOCKED}} continue
    if {![dict exists $original [$driver getName]]} {
      dict set original [$driver getName] [list [$driver getMaster] [$driver getLocation] [$driver getOrient]]
    }
    # a combinational cell takes its next size, once: the routed rounds left an o21ai_0 at 0.73 ns into one load
    # 38 um away, and their repair had not resized it (run r20a)
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} {
      set master [next_size [$driver getMaster]]
      if {$master ne "" && ![dict exists $resized [$driver getName]]} {
        dict set resized [$driver getName] 1
        $driver swapMaster $master
        dict set changed [$driver getName] $driver
      }
      continue
    }
    set source [[[$driver findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL" || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [[[$source getInst] getMaster] getName]]} continue
    set master [stronger [$driver getMaster]]
    if {$master ne ""} {
      $driver swapMaster $master
      dict set changed [$driver getName] $driver
    }
    lassign [$driver getLocation] x y
    lassign [centre_of_loads $net] centre_x centre_y
    if {$centre_x eq ""} continue
    lassign [[$source getInst] getLocation] source_x source_y
    set closer [expr {abs($centre_x - $source_x) + abs($centre_y - $source_y) <= abs($x - $source_x) + abs($y - $source_y) + [dbu 50.0]}]
    if {$closer && abs($centre_x - $x) + abs($centre_y - $y) > [dbu 100.0]} {
      $driver setLocation $centre_x $centre_y
      $driver setPlacementStatus PLACED
      dict set changed [$driver getName] $driver
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # with eco(mend_reach) above 0, each changed cell goes to the free site nearest to where the mend put it, or else
  # takes back its size and place; the legalizer alone took an xnor2 made larger 231 um away (run r21a)
  set before {}
  set requests {}
  dict for {name inst} $changed {
    dict set before $name [$inst getLocation]
    lappend requests $inst {*}[$inst getLocation]
  }
  if {$eco(mend_reach) <= 0} { set requests {} }
  foreach inst [place_beside $requests [dbu $eco(mend_reach)]] {
    lassign [dict get $original [$inst getName]] master location orient
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict unset changed [$inst getName]
    dict unset before [$inst getName]
    puts "eco: mend $pass: [$inst getName] keeps its size and place, with no free site within reach"
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {name inst} $changed {
    lassign [dict get $before $name] x y
    lassign [$inst getLocation] new_x new_y
    puts "eco: mend $pass: $name, [[$inst getMaster] getName], legalized [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}] um from where the mend put it"
  }

  set touched {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $groute(signal_layers) -] 0] -top_routing_layer [lindex [split $groute(signal_layers) -] 1] \
    -droute_end_iter $route(end_iteration) -verbose 0
  set nets [slew_violators]
  puts "eco: mend $pass changed [dict size $changed] cells and routed [dict size $touched] nets again; [llength $nets] nets over the slew limit"
}
if {[llength $nets]} { puts "eco: [llength $nets] nets stay over the slew limit: $nets" }

detailed_route -check_only -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/eco_antennas.rpt]
set faults [check_wiring]
puts "route: $antennas antenna violations, $faults wiring faults"

write_db $::env(FLOW_OUTPUT)
