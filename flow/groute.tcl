source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
set ::clock_tree_built 1
read_modes
placement_rules
set block [ord::get_db_block]

# the feed and trunk are drawn on straight met3 tracks over the gates' row. Routed by the router, each stage
# stepped between met3 tracks through a via pair beside every power stripe, about 0.5 kohm on 1.4 mm (run record
# C05). Each net takes the first track in cts(corridor_tracks) that is free over its span; the stages' pins reach
# it by via stacks and met2 stubs
proc pin_via_point {iterm} {
  global cts
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set key [string map {sky130_fd_sc_hd__ {}} [$master getName]]/[[$iterm getMTerm] getName]
  if {[dict exists $cts(via_points) $key]} {
    lassign [dict get $cts(via_points) $key] layer x y
    set x [dbu $x]
    set y [dbu $y]
  } else {
    set best ""
    set best_area -1
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set shape_layer [$box getTechLayer]
        if {$shape_layer eq "NULL" || [$shape_layer getName] ni {li1 met1}} continue
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        if {[$shape_layer getName] eq "met1"} { set area [expr {$area * 1e6}] }
        if {$area > $best_area} {
          set best_area $area
          set best [list [$shape_layer getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {$best eq ""} { error "trunk tracks: no li1 or met1 shape on [$inst getName]/[[$iterm getMTerm] getName]" }
    lassign $best layer x y
  }
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { set x [expr {$origin_x + $x}]; set y [expr {$origin_y + $y}] }
    MX { set x [expr {$origin_x + $x}]; set y [expr {$origin_y + $height - $y}] }
    MY { set x [expr {$origin_x + $width - $x}]; set y [expr {$origin_y + $y}] }
    R180 { set x [expr {$origin_x + $width - $x}]; set y [expr {$origin_y + $height - $y}] }
    default { error "trunk tracks: [$inst getName] stands in orientation [$inst getOrient]" }
  }
  list $layer [expr {int(round($x / 5.0)) * 5}] [expr {int(round($y / 5.0)) * 5}]
}

# a pin's li1 or met1 shapes on the layout, each {layer x0 y0 x1 y1}
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {li1 met1}} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0 { set rect [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]] }
        MX { set rect [list [expr {$origin_x + $x0}] [expr {$origin_y + $height - $y1}] [expr {$origin_x + $x1}] [expr {$origin_y + $height - $y0}]] }
        default { error "trunk tracks: [$inst getName] stands in orientation [$inst getOrient]" }
      }
      lappend rects [concat [list [$layer getName]] $rect]
    }
  }
  return $rects
}

proc draw_trunk_routes {} {
  global cts
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set met3 [$tech findLayer met3]

  # the gates' row, and the trunk's nets in it
  set row_y ""
  foreach inst [$block getInsts] {
    if {[string match u_merge.u_gate.* [$inst getName]] && [string match $::synth(clock_gate) [[$inst getMaster] getName]]} {
      set row_y [[$inst getBBox] yMin]
      set merge_gate $inst
    }
  }
  if {$row_y eq ""} { error "trunk tracks: no merge region gate" }
  set nets {}
  foreach net [$block getNets] {
    foreach pattern {clock_feed_*_out clock_trunk_*_out} {
      if {[string match $pattern [$net getName]]} { lappend nets $net }
    }
  }

  # loads that the balance put off the row move onto it
  set moved 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getBBox] yMin] == $row_y || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
      set box [$inst getBBox]
      $inst setOrient [$merge_gate getOrient]
      $inst setLocation [row_slot $row_y [expr {([$box xMin] + [$box xMax]) / 2}] [[$inst getMaster] getWidth]] $row_y
      incr moved
    }
  }
  if {$moved} { detailed_placement }

  # a stub that crosses the row's upper rail keeps clear of the grid's via stacks under the met4 stripes
  set stripes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
        if {[$box yMax] - [$box yMin] > 10 * ([$box xMax] - [$box xMin])} { lappend stripes [expr {([$box xMin] + [$box xMax]) / 2}] }
      }
    }
  }
  set stripes [lsort -integer -unique $stripes]
  set row_top [expr {$row_y + [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # spans, and the first free track for each
  set spans {}
  set off_row {}
  foreach net $nets {
    set points {}
    set inside 1
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getBBox] yMin] != $row_y} { set inside 0 }
      lappend points [concat [pin_via_point $iterm] [list $iterm]]
    }
    if {!$inside} {
      lappend off_row [$net getName]
      continue
    }
    set xs [lmap point $points { lindex $point 1 }]
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $net $points]
  }
  set ends [lmap offset $cts(corridor_tracks) { expr {-1e12} }]
  set stubs {}
  set drawn 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1 net points
    # the first free track whose stubs all find a place; stubs to a track above the row slide along their pin,
    # clear of the stripes, and a pin that has no such place leaves the track to the next
    set track -1
    for {set t 0} {$t < [llength $ends] && $track < 0} {incr t} {
      if {[lindex $ends $t] + [dbu $cts(corridor_gap)] >= $x0} continue
      set track_y [expr {$row_y + [dbu [lindex $cts(corridor_tracks) $t]]}]
      if {$track_y <= $row_top} {
        set track $t
        break
      }
      set moved_points {}
      set blocked ""
      foreach point $points {
        lassign $point layer x y iterm
        set clear [dbu $cts(stripe_clearance)]
        set near [expr {[llength [lmap stripe $stripes { if {abs($stripe - $x) < $clear} { set stripe } else continue }]] > 0}]
        if {$near} {
          set found ""
          foreach rect [pin_rects $iterm] {
            lassign $rect rect_layer left bottom right top
            if {$y < $bottom || $y > $top} continue
            set margin [dbu 0.2]
            for {set step 0} {$step < 200 && $found eq ""} {incr step} {
              foreach sign {1 -1} {
                set candidate [expr {$x + $sign * $step * 50}]
                if {$candidate < $left + $margin || $candidate > $right - $margin} continue
                set hit 0
                foreach stripe $stripes { if {abs($stripe - $candidate) < $clear} { set hit 1 } }
                if {!$hit} {
                  set found [list $rect_layer $candidate $y]
                  break
                }
              }
            }
            if {$found ne ""} break
          }
          if {$found eq ""} {
            set blocked "[[$iterm getInst] getName] at [microns $x] um"
            break
          }
          set point [concat $found [list $iterm]]
        }
        lappend moved_points $point
      }
      if {$blocked ne ""} {
        puts "trunk tracks: [$net getName] leaves the track at [lindex $cts(corridor_tracks) $t] um, where the stub of $blocked meets a stripe"
        continue
      }
      set points $moved_points
      set track $t
    }
    if {$track < 0} { error "trunk tracks: no free track for [$net getName] from [microns $x0] to [microns $x1] um" }
    lset ends $track $x1
    set track_y [expr {$row_y + [dbu [lindex $cts(corridor_tracks) $track]]}]

    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net setNonDefaultRule NULL
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $met3 FIXED
    $encoder addPoint $x0 $track_y
    $encoder addPoint $x1 $track_y
    foreach point $points {
      lassign $point layer x y
      foreach stub $stubs {
        lassign $stub other_x other_net
        if {abs($other_x - $x) < [dbu 0.5] && $other_net ne $net} { error "trunk tracks: stubs of [$net getName] and [$other_net getName] at [microns $x] um" }
      }
      lappend stubs [list $x $net]
      $encoder newPath $met3 FIXED
      $encoder addPoint $x $track_y
      $encoder addTechVia [$tech findVia M2M3_PR]
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia M1M2_PR]
      if {$layer eq "li1"} { $encoder addTechVia [$tech findVia L1M1_PR] }
    }
    $encoder end
    incr drawn
  }
  puts "trunk tracks: $drawn nets drawn on [llength $cts(corridor_tracks)] tracks, $moved loads moved onto the row, [llength $off_row] nets left to the router $off_row"
}

set_routing_layers -signal $groute(signal_layers) -clock $groute(clock_layers)
foreach {layer adjustment} $groute(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# every connected SRAM pin needs an access point for the router
pin_access
set pins 0
set blind {}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    incr pins
    if {![llength [$iterm getPrefAccessPoints]]} { lappend blind [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
foreach pin $blind { puts "pin access: $pin has no access point" }
if {[llength $blind]} { error "[llength $blind] of $pins SRAM pins have no access point" }
puts "pin access: all $pins connected pins of [llength [sram_instances]] SRAMs have access points"

check_sram_supplies
keep_clock_layers

if {$cts(corridor)} { draw_trunk_routes }
route_globally_on_tracks -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt -verbose

# timing on the global routes, then the routes again for the cells that repair moved or added
estimate_parasitics -global_routing
report_timing_summary $::env(FLOW_REPORTS)/groute_first_timing.txt

# the trees were evened out on placement parasitics; the global routes move their means apart again (run r05
# trials: the merge region's tree 0.4 ns ahead of the channels' once routed), so one more round of delay cells.
# Drawn trunk wires would stop a delay cell in front of a gate, so they are drawn again afterwards
if {$cts(corridor)} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ([string match clock_feed_*_out [$net getName]] || [string match clock_trunk_*_out [$net getName]])} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
balance_clock_trees -global_routing groute 1
# the tagger tree's leaves spread 0.5 ns once routed, where they stood within 0.08 ns of its mean on placement
# parasitics (run r14l), so its early leaves are delayed again on the global routes, toward the skew aim below
# the latest leaf: the mean alone left 0.491 ns of skew against the limit of 0.5 ns (run r22)
delay_early_leaves [list [[[$block findBTerm tag_clk] getNet] getName]] -global_routing clock_delay_groute_leaf $cts(tag_skew_aim)
with_scan_enable_free { repair_slew_and_load $groute(slew_margin) $groute(cap_margin) }
repair_timing -setup -setup_margin $groute(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement
if {$cts(corridor)} { draw_trunk_routes }
route_globally_on_tracks -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt -verbose

# antennas: the SRAM pins carry no gate area in their LEF, so margin is kept on every net
repair_antennas $groute(diode) -ratio_margin $groute(antenna_margin)
check_placement

# the diodes load the nets they guard, which left 24 diode pins over the slew limit once routed (run r04), so
# slew and load are repaired again with the diodes in place, and the nets routed and guarded once more
estimate_parasitics -global_routing
with_scan_enable_free { repair_slew_and_load $groute(slew_margin) $groute(cap_margin) }
# the diodes and the slew repair change the timing that the first repair left (run r12d: -0.065 ns of setup and
# -0.034 ns of hold on the global routes), so setup and hold are repaired once more before the last routing
repair_timing -setup -setup_margin $groute(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement
keep_clock_layers
if {$cts(corridor)} { draw_trunk_routes }
route_globally_on_tracks -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt -verbose
repair_antennas $groute(diode) -ratio_margin $groute(antenna_margin)
check_placement
write_guides $::env(FLOW_GUIDE)

# signals stay on met1 to met4
set top [[[ord::get_db_tech] findLayer [lindex [split $groute(signal_layers) -] 1]] getRoutingLevel]
set guides [open $::env(FLOW_GUIDE)]
set high {}
while {[gets $guides line] >= 0} {
  if {![regexp {^-?\d+ -?\d+ -?\d+ -?\d+ (\S+)$} $line -> layer]} continue
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top} { dict incr high $layer }
}
close $guides
if {[dict size $high]} { error "route guides above $groute(signal_layers): $high" }

estimate_parasitics -global_routing
report_timing_summary $::env(FLOW_REPORTS)/groute_timing.txt

write_db $::env(FLOW_OUTPUT)
