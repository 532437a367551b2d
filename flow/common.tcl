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

# repair adds buffers in any group or none, wherever it sees fit, and the legalizer drags a cell into its group's
# fence however far away that is, or out of every fence into the narrow strips between them, which soon fill; so
# before each legalization every movable cell joins the fence of the column it stands in, strips and SRAM
# included (the port fence beside the SRAM, the band fence above and below), and only those in the west band and
# the merge region stay free
proc fit_groups_to_places {} {
  global floorplan
  set block [ord::get_db_block]
  set half_channel [dbu [expr {$floorplan(fence_channel) / 2}]]
  set columns {}
  foreach region [$block getRegions] {
    if {[string match *_ports [$region getName]]} continue
    set boxes [$region getBoundaries]
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set band [lindex [$region getGroups] 0]
    set ports [$block findRegion [$region getName]_ports]
    if {$ports eq "NULL"} {
      lappend columns [list [expr {$left - $half_channel}] [expr {$right + $half_channel}] 0 0 $band $band]
      continue
    }
    set boxes [$ports getBoundaries]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend columns [list [expr {$left - $half_channel}] [expr {$right + $half_channel}] $bottom $top \
      $band [lindex [$ports getGroups] 0]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home NULL
    foreach column $columns {
      lassign $column left right bottom top band port
      if {$x >= $left && $x < $right} {
        set home [expr {$y >= $bottom && $y < $top ? $port : $band}]
        break
      }
    }
    set current [$inst getGroup]
    if {$current eq $home} continue
    if {$current ne "NULL"} { $current removeInst $inst }
    if {$home ne "NULL"} { $home addInst $inst }
    incr moved
  }
  puts "fences: $moved cells changed group to the fence of the place they stand in"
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
  report_worst_slack -max -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
}
