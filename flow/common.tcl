source flow/settings.tcl

proc read_timing_views {} {
  global views
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $views($corner) { read_liberty -corner $corner $lib }
  }
}

proc read_mode {mode} {
  global views
  read_sdc constraints/$mode.sdc
  source $views(wire_rc)
  set_dont_use $views(dont_use)
}

# both modes, each at the slow and fast corners, as sign-off times them: the scan enable is held in each, and the
# shift paths get their hold repair in the shift mode's scenes. The shift scenes come first, since the constraints
# give the ports the clocks' mean arrivals, which a mode without a scene reads as zero
# electrical repair with the scan enable free in the functional mode: held at 0, as sign-off holds it for timing,
# its nets go untimed and the repair left 956 scan-enable pins over the slew limit (run r15)
proc with_scan_enable_free {script} {
  global scan
  set mode [sta::cmd_mode_name]
  set_mode func
  unset_case_analysis [get_ports $scan(enable)]
  uplevel 1 $script
  set_mode func
  set_case_analysis 0 [get_ports $scan(enable)]
  set_mode $mode
}

proc read_modes {} {
  global views
  read_sdc -mode func constraints/func.sdc
  set_mode shift
  define_scene slow_shift -mode shift -liberty $views(slow)
  define_scene fast_shift -mode shift -liberty $views(fast)
  read_sdc -mode shift constraints/shift.sdc
  set_mode func
  source $views(wire_rc)
  set_dont_use $views(dont_use)
}

# extraction with the kit's rules of one corner (max, nom or min), at sign-off's resistance of a cut
proc extract_corner {kind spef} {
  global final
  foreach {layer ohms} $final(cut_resistance) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $final(extraction_rules) $kind]
  write_spef $spef
}

# the trunk's nets stay on the upper layers: the router had taken their long runs on met1, at about 1.7 ohm/um at
# maximum RC, which made each trunk stage up to 0.2 ns slower (run record C02); the trees below the trunk keep every
# layer, since holding them to met3 and met4 as well overflowed the global routes (run record C03). Returns every
# net of the clock networks
proc keep_clock_layers {} {
  global cts
  set block [ord::get_db_block]
  set nets {}
  foreach port {core_clk tag_clk apb_pclk} { lappend nets [[$block findBTerm $port] getNet] }
  set trunk {}
  set all {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend all [$net getName]
      set driver [$net getFirstOutput]
      set name [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
      foreach pattern $cts(trunk_names) {
        if {[string match $pattern $name]} { lappend trunk [$net getName] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![tree_cell [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  keep_nets_on_layers [get_nets $trunk] $cts(upper_layers)
  puts "clock layers: [llength $trunk] trunk nets on $cts(upper_layers), [llength $all] clock nets in all"
  return $all
}

proc tree_cell {master} {
  global cts
  foreach pattern $cts(tree_cells) {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# conb_1 beside some cells breaks npc.2, and the padding is not kept in the database, so every stage that
# legalizes sets it again
proc placement_rules {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# sky130 names each scan flop after its plain twin with a leading s (dfrtp to sdfrtp, edfxtp to sedfxtp)
proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> library cell]} { return "" }
  set twin [[ord::get_db] findMaster ${library}s$cell]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

proc sram_instances {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend found $inst }
  }
  return $found
}

# every met4 supply rail of every SRAM must sit under a via of its own net
proc check_sram_supplies {} {
  set block [ord::get_db_block]
  foreach net {VPWR VGND} {
    set vias($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "met4"} continue
        lappend vias($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set rails 0
  set misses {}
  foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
        lappend misses "$pin is on no supply net"
        continue
      }
      foreach {layer box} [join [$iterm getGeometries]] {
        if {[$layer getName] ne "met4"} continue
        incr rails
        set hits 0
        foreach via $vias([$net getName]) {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { incr hits }
        }
        if {!$hits} { lappend misses "$pin rail at y [microns [$box yMin]] has no via to the grid" }
      }
    }
  }
  foreach miss $misses { puts "sram supply: $miss" }
  if {[llength $misses]} { error "[llength $misses] SRAM supply rails do not reach the grid" }
  puts "sram supply: all $rails met4 rails of [llength [sram_instances]] SRAMs reach the grid"
}

# fence of a cell by its instance path, or "" for cells that follow their connections; register bus stop p
# serves channel p west of the merge region's stop and channel p - 1 east of it
proc band_of {name} {
  global floorplan
  set path [string map {\\ {}} $name]
  if {[regexp {^g_stage\[(\d+)\]\.u_stage\.} $path -> stop]} {
    if {$stop == $floorplan(merge_stop)} { return merge }
    return channel_[expr {$stop < $floorplan(merge_stop) ? $stop : $stop - 1}]_north
  }
  if {[regexp {^g_channel\[(\d+)\]\.u_channel\.(.*)$} $path -> i inner]} {
    foreach pattern $floorplan(channel_south) {
      if {[string match $pattern $inner]} { return channel_${i}_south }
    }
    foreach pattern $floorplan(channel_free) {
      if {[string match $pattern $inner]} { return "" }
    }
    return channel_${i}_north
  }
  foreach band {merge_tree merge tagger west} {
    foreach pattern $floorplan(${band}_cells) {
      if {[string match $pattern $path]} { return $band }
    }
  }
  return ""
}

# every movable cell joins a fence: by its instance path, else by the deskew SRAM port it serves, else by
# connection. Synthesis moves logic across module borders, and repair adds buffers and rebuilt logic in
# whatever fence or none and moves and rewires cells, so a cell without a path of its own keeps its fence only
# while it stands in it. Any other such cell takes the band where most of its neighbours are, spreading out from
# the cells fenced so far; once placed, it takes the fence of that band nearest to where it stands, because the
# buffers of a long wire must stay along it. Nets above the vote fanout (clocks, resets, enables,
# configuration) cast no vote, a tie goes to the side that drives the cell, and a cell with no voting neighbour
# stays free.
proc band_sides {group} {
  if {$group eq "west"} { return {north south} }
  if {[string match *_south $group] || [string match tagger* $group]} { return south }
  return north
}

proc stands_in {inst group} {
  lassign [$inst getLocation] x y
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

proc assign_fences {} {
  global floorplan
  set block [ord::get_db_block]

  set movable {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED SUGGESTED PLACED}} continue
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set group [$inst getGroup]
    set band [band_of [$inst getName]]
    foreach pattern $floorplan(followers) {
      if {[string match $pattern [[$inst getMaster] getName]]} { set band "" }
    }
    if {$band ne ""} {
      if {$group ne "NULL" && [$group getName] eq $band} continue
      if {$group ne "NULL"} { $group removeInst $inst }
      [$block findGroup $band] addInst $inst
      continue
    }
    if {$group ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [stands_in $inst $group]} continue
    if {$group ne "NULL"} { $group removeInst $inst }
    lappend movable $inst
  }

  set named 0
  foreach sram [sram_instances] {
    if {![regexp {^g_channel\\?\[(\d+)\\?\]\.} [$sram getName] -> i]} continue
    foreach iterm [$sram getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      if {![regexp {^([a-z]+)([01])} [[$iterm getMTerm] getName] -> pin port] || $pin eq "clk"} continue
      set group [$block findGroup channel_${i}_[expr {$port ? "north" : "south"}]]
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr named
      }
    }
  }

  set fences {south {} north {}}
  foreach group [$block getGroups] {
    set boxes [lmap box [[$group getRegion] getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    foreach side [band_sides [$group getName]] { dict lappend fences $side $group $boxes }
  }

  set links {}
  foreach inst $movable {
    if {[$inst getGroup] ne "NULL"} continue
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITermCount]
      if {$pins < 2 || $pins > $floorplan(vote_fanout)} continue
      set weight [expr {1.0 / ($pins - 1)}]
      set driven [$iterm isInputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lappend neighbours [$other getInst] [expr {$driven && [$other isOutputSignal] ? $weight * 1.001 : $weight}]
      }
    }
    dict set links $inst $neighbours
  }
  set joined 0
  set frontier [dict keys $links]
  while {[llength $frontier]} {
    set choices {}
    foreach inst $frontier {
      if {[$inst getGroup] ne "NULL"} continue
      set votes {}
      foreach {neighbour weight} [dict get $links $inst] {
        set group [$neighbour getGroup]
        if {$group eq "NULL"} continue
        set name [$group getName]
        if {![dict exists $votes $name]} { dict set votes $name 0.0 }
        dict set votes $name [expr {[dict get $votes $name] + $weight}]
      }
      if {![dict size $votes]} continue
      set ranked [lsort -real -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $votes]]
      set group [$block findGroup [lindex $ranked 0]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        set side [lindex [band_sides [$group getName]] 0]
        lassign [$inst getLocation] x y
        set best ""
        foreach {fence boxes} [dict get $fences $side] {
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set distance [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
            if {$best eq "" || $distance < $best} {
              set group $fence
              set best $distance
            }
          }
        }
      }
      lappend choices $inst $group
    }
    set frontier {}
    foreach {inst group} $choices {
      $group addInst $inst
      incr joined
      foreach {neighbour weight} [dict get $links $inst] {
        if {[dict exists $links $neighbour] && [$neighbour getGroup] eq "NULL"} { lappend frontier $neighbour }
      }
    }
    set frontier [lsort -unique $frontier]
  }
  puts "fences: [llength $movable] cells without a path of their own, $named joined by SRAM port, $joined by connection, [expr {[dict size $links] - $joined}] left free"
}

# left edge, in dbu, of the free span of the given width nearest to x on the row at row_y, both in dbu
proc row_slot {row_y x width} {
  set block [ord::get_db_block]
  set row ""
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $row_y} { set row $candidate }
  }
  if {$row eq ""} { error "row_slot: no row at [microns $row_y] um" }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] <= $row_y || [$inst_box yMin] >= [$box yMax]} continue
    lappend taken [list [$inst_box xMin] [$inst_box xMax]]
  }
  set start [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / double($site)) * $site}]
  for {set k 0} {$k < 20000} {incr k} {
    foreach sign {1 -1} {
      set left [expr {$start + $sign * $k * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} { return $left }
    }
  }
  error "row_slot: no free span of [microns $width] um near [microns $x] um"
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc write_figures {file figures} {
  set lines {}
  dict for {key value} $figures {
    if {[string is double -strict $value]} {
      lappend lines "  \"$key\": $value"
    } else {
      lappend lines "  \"$key\": \"$value\""
    }
  }
  set out [open $file w]
  puts $out "\{\n[join $lines ",\n"]\n\}"
  close $out
}

proc report_timing_summary {file} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $file
  if {"fast_shift" in [lmap scene [get_scenes] { $scene name }]} {
    report_checks -path_delay min -scenes fast_shift -group_path_count 5 -digits 3 >> $file
  }
  report_worst_slack -max -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
}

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
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *clkdlybuf* $master]} {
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

# the roots of the core clock's leaf trees, each with the pin that delay cells go in front of and the registers
# below it: the nine regional gates, found by name, and the taps beside them that the clock stage names
proc core_clock_roots {} {
  global synth
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match $synth(clock_gate) [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_channel\[(\d+)\]\.u_channel\.u_gate\.} $name -> i]} {
      set region $i
    } elseif {[string match u_merge.u_gate.* $name]} {
      set region merge
    } else {
      continue
    }
    dict set roots gate_$region [list [$inst getName]/CLK [tree_sinks [[$inst findITerm GCLK] getNet]]]
    set tap [$block findInst clock_tap_$region]
    if {$tap eq "NULL"} { error "region $region has no clock tap" }
    dict set roots tap_$region [list clock_tap_$region/A [tree_sinks [[$tap findITerm X] getNet]]]
  }
  if {[dict size $roots] != 18} { error "expected 18 core clock roots, found [dict size $roots]" }
  return $roots
}

# each early tree gets delay cells at its root until its mean arrival is within the tolerance of the latest
# tree's mean before any cell was added; parasitics is the option of estimate_parasitics, stage names the cells,
# and passes bounds the rounds of cells. A cell whose tree then ends up later than the latest by more than the
# tolerance is taken out again, and that tree gets no more: behind the trunk's 0.4 ns edges at ss the smallest
# delay cell takes twice its listed delay, which would have made the merge region the latest by 0.18 ns (trunk
# budget). Its leaves are evened out with the rest
proc balance_clock_trees {parasitics stage passes} {
  global cts
  set roots [core_clock_roots]
  set added 0
  set cells {}
  set done {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics $parasitics
    set means {}
    dict for {name root} $roots { dict set means $name [mean_arrival [lindex $root 1]] }
    if {$pass == 0} { set latest [tcl::mathfunc::max {*}[dict values $means]] }
    set changed 0
    set undone 0
    dict for {name mean} $means {
      if {$mean - $latest <= $cts(balance_tolerance) || ![dict exists $cells $name]} continue
      set inst [dict get $cells $name]
      set input [[$inst findITerm A] getNet]
      set output [$inst findITerm X]
      set output_net [$output getNet]
      unset_dont_touch [get_cells [$inst getName]]
      unset_dont_touch [get_nets [list [$input getName] [$output_net getName]]]
      foreach iterm [$output_net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set_dont_touch [get_nets [$input getName]]
      dict unset cells $name
      dict set done $name 1
      incr undone
      incr changed
    }
    dict for {name mean} $means {
      set deficit [expr {$latest - $mean}]
      if {$deficit <= $cts(balance_tolerance) || [dict exists $done $name]} continue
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
        -buffer_name clock_delay_${stage}_${name}_$pass -net_name clock_delay_net_${stage}_${name}_$pass]
      set_dont_touch [list $inst $load]
      set_dont_touch [get_nets -of_objects [get_pins $pin]]
      set_dont_touch [get_nets [$net getName]]
      dict set cells $name [sta::sta_to_db_inst $inst]
      incr added
      incr changed
    }
    puts [format "clock balance (%s) pass %d: target %.3f ns, means %.3f to %.3f ns, %d delay cells added, %d taken out" $stage $pass \
      $latest [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] [expr {$changed - $undone}] $undone]
    if {!$changed} break
    detailed_placement
  }
  puts "clock balance ($stage): $added delay cells added"
}

# the cells of a clock tree that drive registers, below a root net, each with the registers' clock pins
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *clkdlybuf* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      set driver [$net getFirstOutput]
      if {[llength $pins] && $driver ne "NULL"} { lappend leaves [list [$driver getInst] $pins] }
    }
    set nets $next
  }
  return $leaves
}

# within the core clock's trees, each leaf whose registers' mean arrival is earlier than the latest leaf's by more
# than the tolerance gets a delay cell in front of its driver, in the driver's fence; the root balancing above
# evens out only the trees' means, and the leaves' extra buffers and relays spread each tree
proc balance_clock_leaves {parasitics stage passes} {
  global cts
  set block [ord::get_db_block]
  set roots [core_clock_roots]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics $parasitics
    set leaves {}
    dict for {name root} $roots {
      lassign [split [lindex $root 0] /] inst_name pin_name
      set out ""
      foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
      }
      foreach leaf [tree_leaves $out] { lappend leaves [list {*}$leaf [mean_arrival [lindex $leaf 1]]] }
    }
    set means [lmap leaf $leaves { lindex $leaf 2 }]
    if {$pass == 0} { set latest [tcl::mathfunc::max {*}$means] }
    set changed 0
    foreach leaf $leaves {
      lassign $leaf driver pins mean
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
      # only buffers and inverters inside the tree: the gates and taps are the roots' own
      set master [[$driver getMaster] getName]
      if {[string match clock_tap_* [$driver getName]]} continue
      if {![string match *clkbuf* $master] && ![string match *clkinv* $master] && ![string match *clkdlybuf* $master]} continue
      set input "[$driver getName]/A"
      set box [$driver getBBox]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $input] -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name clock_delay_${stage}_leaf_$added -net_name clock_delay_net_${stage}_leaf_$added
      set delay_inst [[[[$driver findITerm [lindex [split $input /] end]] getNet] getFirstOutput] getInst]
      set group [$driver getGroup]
      if {$group ne "NULL"} { $group addInst $delay_inst }
      incr added
      incr changed
    }
    puts [format "clock leaf balance (%s) pass %d: target %.3f ns, %d leaves at %.3f to %.3f ns, %d delay cells added" $stage $pass \
      $latest [llength $leaves] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $changed]
    if {!$changed} break
    detailed_placement
  }
  puts "clock leaf balance ($stage): $added delay cells in all"
}

# level table of the core clock's leaf trees on the parasitics in hand: each level's cells, largest net, worst
# slew at its loads and longest delay from a cell's input to its loads, with the registers' arrivals per tree;
# the chains to far loads are counted apart. Behind an odd number of inverters the clock's rising edge is a fall
proc report_leaf_levels {file {note ""}} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set out [open $file w]
  if {$note ne ""} { puts $out $note }
  puts $out [format "%-11s %5s %6s %9s %9s %10s" tree level cells "net (pF)" "slew (ns)" "delay (ns)"]
  dict for {name root} [core_clock_roots] {
    lassign [split [lindex $root 0] /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set level 0
    set cells [list [list $inst [$inst findITerm $pin_name] 0]]
    set far 0
    set seen {}
    while {[llength $cells]} {
      set next {}
      set largest 0.0
      set slew 0.0
      set delay 0.0
      foreach cell $cells {
        lassign $cell inst input inverted
        set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
        set start [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] $edge]
        if {[string match *clkinv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          set net [$iterm getNet]
          set largest [expr {max($largest, [[get_nets [$net getName]] capacitance $scene max] * 1e12)}]
          if {[dict exists $seen $net]} continue
          dict set seen $net 1
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
            set delay [expr {max($delay, [get_property $pin $edge] - $start)}]
            set master [[[$load getInst] getMaster] getName]
            if {![string match *clkbuf* $master] && ![string match *clkinv* $master] && ![string match *clkdlybuf* $master]} continue
            if {[string match clock_far_* [[$load getInst] getName]]} {
              incr far
            } else {
              lappend next [list [$load getInst] $load $inverted]
            }
          }
        }
      }
      puts $out [format "%-11s %5d %6d %9.3f %9.3f %10.3f" $name $level [llength $cells] $largest $slew $delay]
      set cells $next
      incr level
    }
    set arrivals [lmap pin [lindex $root 1] { get_property [get_pins $pin] arrival_max_rise }]
    if {[llength $arrivals]} {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $out [format "%-11s registers %d, arrival %.3f to %.3f ns, spread %.3f ns, %d chains to far loads" $name [llength $arrivals] $low $high [expr {$high - $low}] $far]
    }
  }
  close $out
}

# a delay cell in front of every leaf driver of the given trees whose registers' mean arrival is earlier than
# their tree's mean by more than the balance tolerance, in the driver's fence
proc delay_early_leaves {roots parasitics prefix {skew_aim ""}} {
  global cts
  set block [ord::get_db_block]
  estimate_parasitics $parasitics
  set delayed 0
  foreach root $roots {
    set root_net [$block findNet $root]
    set sinks [tree_sinks $root_net]
    if {![llength $sinks]} continue
    set tree_mean [mean_arrival $sinks]
    set leaves {}
    foreach leaf [tree_leaves $root_net] {
      lassign $leaf driver pins
      lappend leaves [list $driver [mean_arrival $pins]]
    }
    # with a skew aim, a leaf earlier than the latest leaf by more than the aim is delayed too
    set floor $tree_mean
    if {$skew_aim ne ""} {
      set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
      set floor [expr {max($tree_mean - $cts(balance_tolerance), $latest - $skew_aim)}]
    }
    foreach leaf $leaves {
      lassign $leaf driver mean
      set master [[$driver getMaster] getName]
      if {![tree_cell $master] || [string match *sdlclkp* $master] || [$driver getPlacementStatus] eq "FIRM"} continue
      set deficit [expr {$tree_mean - $mean}]
      if {$deficit <= $cts(balance_tolerance) && $mean >= $floor} continue
      set deficit [expr {max($deficit, $floor - $mean)}]
      set delay_cell ""
      foreach {cell delay} $cts(leaf_delay_cells) {
        if {$delay <= $deficit} {
          set delay_cell $cell
          break
        }
      }
      if {$delay_cell eq ""} continue
      set box [$driver getBBox]
      set delay_inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/A] \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name ${prefix}_$delayed -net_name ${prefix}_net_$delayed]
      set group [$driver getGroup]
      if {$group ne "NULL"} { $group addInst [sta::sta_to_db_inst $delay_inst] }
      incr delayed
    }
  }
  detailed_placement
  puts "clock leaves: $delayed delay cells in front of leaves earlier than their tree's mean ($parasitics)"
}

# the legalizer can take a cell of a fence to the first row of the fence's box, over 100 um away, where the rows
# beside it stand nearly free (runs r20 and r21a). Each request {inst x y ...} puts its cell, already in the fence
# it must keep (or in none), on the free stretch of a row nearest to x y within reach, inside that fence (or outside
# every fence), with a site to spare on each side. Returns the cells that found no such place, which stay where
# they were
proc place_beside {requests reach} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set asked {}
  set windows {}
  foreach {inst x y} $requests {
    dict set asked [$inst getName] 1
    lappend windows [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[dict exists $asked [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
      break
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set y [lindex [$row getOrigin] 1]
      if {$y + $height <= [$box yMin] || $y >= [$box yMax]} continue
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set unplaced {}
  foreach {inst near_x near_y} $requests {
    set group [$inst getGroup]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
      lassign [$row getOrigin] rx ry
      if {abs($ry - $near_y) > $reach} continue
      set x_end [expr {$rx + [$row getSiteCount] * $site}]
      set intervals [lsort -integer -index 0 [expr {[dict exists $taken $ry] ? [dict get $taken $ry] : {}}]]
      lappend intervals [list $x_end $x_end]
      # the free stretches of the row between the cells and blockages in it
      set from $rx
      foreach interval $intervals {
        lassign $interval a b
        set left [expr {$rx + (($from - $rx + $site - 1) / $site + 1) * $site}]
        set right [expr {min($a, $x_end) - $site - $width}]
        if {$right >= $left} {
          set x [expr {$rx + ((min(max($near_x, $left), $right) - $rx) / $site) * $site}]
          if {$x < $left} { set x [expr {$x + $site}] }
          set cost [expr {abs($x - $near_x) + abs($ry - $near_y)}]
          set ok [expr {$x <= $right && abs($x - $near_x) <= $reach && ($best eq "" || $cost < [lindex $best 0])}]
          if {$ok && $group ne "NULL"} { set ok [inside_region $group $x $ry [expr {$x + $width}] [expr {$ry + $height}]] }
          if {$ok && $group eq "NULL"} { set ok [expr {![in_any_region $x $ry [expr {$x + $width}] [expr {$ry + $height}]]}] }
          if {$ok} { set best [list $cost $x $ry [$row getOrient]] }
        }
        set from [expr {max($from, $b)}]
      }
    }
    if {$best eq ""} {
      puts "place_beside: no free site within [expr {$reach / 1000.0}] um of [expr {$near_x / 1000.0}] [expr {$near_y / 1000.0}] for [$inst getName]"
      lappend unplaced $inst
      continue
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
  return $unplaced
}

proc inside_region {group x0 y0 x1 y1} {
  foreach box [[$group getRegion] getBoundaries] {
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { return 1 }
  }
  return 0
}

proc in_any_region {x0 y0 x1 y1} {
  foreach group [[ord::get_db_block] getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 1 }
    }
  }
  return 0
}
