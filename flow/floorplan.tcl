source flow/common.tcl

read_lef $views(tech_lef)
read_lef $views(cell_lef)
read_lef $views(macro_lef)
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set block [ord::get_db_block]
set sram [[ord::get_db] findMaster $sram_master]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sram_width [microns [$sram getHeight]]
set sram_height [microns [$sram getWidth]]

# measured area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    incr flops
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    set area [master_area $twin]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline at the planned utilization and aspect, snapped to rows and sites
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set rows [expr {round(sqrt($core_area / $floorplan(aspect)) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($floorplan(aspect) * $core_height / $site_width) * $site_width}]
set margin_x [expr {ceil($floorplan(core_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan(core_margin) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $floorplan(site)
source $views(tracks)

# columns: west band, four channels, the merge region, four channels; the gaps between SRAMs take what width
# the merge region leaves, since they carry the vertical buses
set gap [expr {($core_width - $floorplan(west_band) - $floorplan(merge_width)) / 8 - $sram_width}]
if {$gap < $floorplan(sram_gap)} {
  error "core of [format %.1f $core_width] um leaves gaps of [format %.1f $gap] um, under $floorplan(sram_gap) um"
}
set pitch [expr {$sram_width + $gap}]
set merge_x0 [expr {$core_x0 + $floorplan(west_band) + 4 * $pitch}]
set merge_x1 [expr {$core_x1 - 4 * $pitch}]
set merge_middle [expr {($merge_x0 + $merge_x1) / 2}]
if {$floorplan(merge_width) - 2 * $sram_width - $gap < $floorplan(merge_block)} {
  error "a merge region of $floorplan(merge_width) um leaves less than $floorplan(merge_block) um between the output SRAMs"
}
for {set i 0} {$i < 8} {incr i} {
  if {$i < 4} {
    set left [expr {$core_x0 + $floorplan(west_band) + $i * $pitch}]
  } else {
    set left [expr {$merge_x1 + ($i - 4) * $pitch}]
  }
  set column($i) [list $left [expr {$left + $pitch}]]
}

# SRAM row: bottom above the south band, top edge just above a line of the router's grid
set sram_top [expr {$core_y0 + $floorplan(south_band) + $sram_height}]
set steps [expr {round(($sram_top - $floorplan(grid_offset)) / $floorplan(grid_step))}]
set sram_top [expr {$steps * $floorplan(grid_step) + $floorplan(grid_offset)}]
set sram_y [expr {$sram_top - $sram_height}]

# the router sees a macro edge by the cells of its 6.9 um grid: an edge just past a grid line leaves the cell that
# holds the edge's pins nearly free, where an edge in the middle of a cell left the pins without room
proc snap_x {x} {
  global floorplan
  set step $floorplan(grid_step)
  set left [expr {$step - $floorplan(grid_offset)}]
  expr {round(($x - $left) / $step) * $step + $left}
}

proc port_height {inst port} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {![regexp "${port}(\\\[\\d+\\\])?\$" [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  expr {$sum / $count}
}

proc read_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match dout1\\\[* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

# turn each SRAM a quarter so that port 0 (write) faces the south band and port 1 (read) the north band, with
# the read data on the given side where one is asked for
proc place_sram {inst x y {side any}} {
  foreach orient {R90 MXR90 R270 MYR90} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    if {[port_height $inst 0] < [port_height $inst 1] && ($side eq "any" || [read_side $inst] eq $side)} {
      $inst setPlacementStatus FIRM
      return $orient
    }
  }
  error "no orientation of [$inst getName] puts port 0 below port 1 and its read data $side"
}

# the output SRAMs stand at the ends of the merge region, a channel gap from their neighbours, with their read
# data toward the middle, where the merge logic of the SRAM row stands in one block under the north band
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set side any
  if {[regexp {^g_channel\\?\[(\d+)\\?\]\.u_channel\.u_deskew\.} $name -> i]} {
    set x [snap_x [expr {[lindex $column($i) 0] + $gap / 2}]]
    set sram_x($i) $x
  } elseif {[string match *u_sram_low* $name]} {
    set x [snap_x [expr {$merge_x0 + $gap / 2}]]
    set side east
  } elseif {[string match *u_sram_high* $name]} {
    set x [snap_x [expr {$merge_x1 - $gap / 2 - $sram_width}]]
    set side west
  } else {
    error "SRAM $name has no place in the plan"
  }
  lappend orients [place_sram $inst $x $sram_y $side]
  lappend srams $name $x
}
set orient [lsort -unique $orients]
if {[llength $srams] != 20} { error "expected ten SRAMs, found [expr {[llength $srams] / 2}]" }

# the placer fills the gaps between SRAMs up to their ends, where the routes leaving a gap then overflow;
# soft blockages over both ends of each gap keep the global placer out
if {$floorplan(mouth_blockages)} {
  set edges [lsort -real -index 0 [lmap {name x} $srams { list $x [expr {$x + $sram_width}] }]]
  set depth $floorplan(mouth_depth)
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
    if {$x1 - $x0 > 2 * $gap} continue
    foreach {y0 y1} [list [expr {$sram_y - $depth}] [expr {$sram_y + $depth}] [expr {$sram_top - $depth}] [expr {$sram_top + $depth}]] {
      create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
  }
}

# rows, keep-outs, taps and end caps
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_master) \
  -endcap_master $floorplan(endcap_master) \
  -halo_width_x $floorplan(sram_halo) -halo_width_y $floorplan(sram_halo)

# pins
proc place_port {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set trunk_y [expr {$sram_top + $floorplan(trunk_above_sram)}]
set west_order {core_clk core_rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite}
for {set b 11} {$b >= 0} {incr b -1} { lappend west_order apb_paddr\[$b\] }
for {set b 31} {$b >= 0} {incr b -1} { lappend west_order apb_pwdata\[$b\] }
for {set b 31} {$b >= 0} {incr b -1} { lappend west_order apb_prdata\[$b\] }
lappend west_order apb_pready apb_pslverr scan_en
for {set b 0} {$b < 10} {incr b} { lappend west_order scan_in\[$b\] scan_out\[$b\] }
set y $trunk_y
foreach name $west_order {
  if {$y < $core_y0} { error "west edge is too short for its pins" }
  place_port $name $floorplan(pin_layer_horizontal) 0 $y
  set y [expr {$y - $floorplan(west_pin_pitch)}]
}

for {set i 0} {$i < 8} {incr i} {
  set names [list tag_valid\[$i\]]
  for {set b 0} {$b < 32} {incr b} { lappend names tag_data\[[expr {32 * $i + $b}]\] }
  lassign $column($i) left right
  set step [expr {($right - $left - 2 * $floorplan(column_pin_margin)) / ([llength $names] - 1)}]
  set x [expr {$left + $floorplan(column_pin_margin)}]
  foreach name $names {
    place_port $name $floorplan(pin_layer_vertical) $x 0
    set x [expr {$x + $step}]
  }
}
place_port tag_clk $floorplan(pin_layer_vertical) [expr {$merge_middle - 5}] 0
place_port tag_rst_n $floorplan(pin_layer_vertical) [expr {$merge_middle + 5}] 0

# decoder link over the output SRAMs' read ports, low word over the low SRAM
set low_x [dict get $srams u_merge.u_output.u_sram_low.u_macro]
set high_x [dict get $srams u_merge.u_output.u_sram_high.u_macro]
set step [expr {($sram_width - 20) / 31}]
for {set b 0} {$b < 32} {incr b} {
  place_port dec_data\[$b\] $floorplan(pin_layer_vertical) [expr {$low_x + 10 + $b * $step}] $die_y1
  place_port dec_data\[[expr {$b + 32}]\] $floorplan(pin_layer_vertical) [expr {$high_x + 10 + $b * $step}] $die_y1
}
foreach name {dec_valid dec_ready dec_last} offset {-15 0 15} {
  place_port $name $floorplan(pin_layer_vertical) [expr {$merge_middle + $offset}] $die_y1
}

# regional gates on the trunk line, each beside its own column
proc place_on_row {inst x y} {
  global site_width
  set block [ord::get_db_block]
  set master [$inst getMaster]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu $y] < [$box yMin] || [dbu $y] >= [$box yMax]} continue
    if {[dbu $x] < [$box xMin] || [dbu $x] >= [$box xMax]} continue
    set origin [lindex [$row getOrigin] 0]
    set width [[$row getSite] getWidth]
    set start [expr {$origin + round(([dbu $x] - $origin) / double($width)) * $width}]
    set taken {}
    foreach other [$block getInsts] {
      if {![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    for {set k 0} {$k < 200} {incr k} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $k * $width}]
        set right [expr {$left + [$master getWidth]}]
        set free [expr {$left >= [$box xMin] && $right <= [$box xMax]}]
        foreach span $taken {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set free 0 }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match $synth(clock_gate) [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^g_channel\\?\[(\d+)\\?\]\.u_channel\.u_gate\.} $name -> i]} {
    set x [expr {([lindex $column($i) 0] + [lindex $column($i) 1]) / 2}]
  } elseif {[string match u_merge.u_gate.* $name]} {
    set x $merge_middle
  } else {
    error "clock gate $name has no place in the plan"
  }
  place_on_row $inst $x $trunk_y
  incr gates
}
if {$gates != 9} { error "expected nine regional gates, found $gates" }

# the gates' row is kept free for the trunk's stages, which stand under the trunk's drawn tracks; the taps, end
# caps and gates in it stay outside the blockages
if {$cts(corridor)} {
  set row_box [$inst getBBox]
  set taken {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {![$other isPlaced] || [$box yMin] != [$row_box yMin]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  set x [dbu $core_x0]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [dbu $core_x1] [dbu $core_x1]]]] {
    lassign $span left right
    if {$left > $x} {
      create_blockage -region [list [microns $x] [microns [$row_box yMin]] [microns $left] [microns [$row_box yMax]]]
    }
    set x [expr {max($x, $right)}]
  }
}

# fences: a channel keeps to its column, its write side to the south band and the gap at the write port, the
# rest to the north band and the gap at the read port. The merge tree's edge sinks keep to the ends of the middle
# column's north band, where the channels' edges arrive, so that the edges do not dip into the SRAM row, and the
# rest of the merge region to the middle of that band and the block between the output SRAMs below it. The
# tagger time keeps to the middle of the band below, the APB bridge to the west band. Free strips stay for the
# clock trunk, the tagger tree and buffers. The south band beside the tagger time takes no unit, only the
# buffers of the buses between the channels and the tagger time.
set trunk_y0 [expr {$trunk_y - $floorplan(trunk_strip) / 2}]
set trunk_y1 [expr {$trunk_y + $floorplan(trunk_strip) / 2}]
set tag_y [expr {$core_y0 + $floorplan(tag_strip_height)}]
set tag_y0 [expr {$tag_y - $floorplan(tag_strip) / 2}]
set tag_y1 [expr {$tag_y + $floorplan(tag_strip) / 2}]
set half_channel [expr {$floorplan(fence_channel) / 2}]
set halo $floorplan(sram_halo)
set sram_y0 [expr {$sram_y - $halo}]
set sram_y1 [expr {$sram_top + $halo}]
set port_strip [expr {$gap / 2 - $half_channel - $halo}]

proc fence {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  return [odb::dbGroup_create $region $name]
}

proc south_band {left right} {
  global core_y0 tag_y0 tag_y1 sram_y0
  list [list $left $core_y0 $right $tag_y0] [list $left $tag_y1 $right $sram_y0]
}

proc north_band {left right} {
  global sram_y1 trunk_y0 trunk_y1 core_y1
  list [list $left $sram_y1 $right $trunk_y0] [list $left $trunk_y1 $right $core_y1]
}

# the strip along the side of an SRAM that holds a port's data pins (writes on port 0, reads on port 1), from the end of the port's own band to a
# little past the last data pin; the rest of the gap stays free, because logic of a band that climbs the gap
# toward the other band strings its wires along the SRAM
proc port_strip {inst port} {
  global floorplan halo port_strip sram_y0 sram_y1
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![string match [dict get {0 din0 1 dout1} $port]\\\[* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  if {$port == 0} {
    set y0 $sram_y0
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $floorplan(port_reach)}]
  } else {
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $floorplan(port_reach)}]
    set y1 $sram_y1
  }
  if {[tcl::mathfunc::max {*}$xs] < ([$box xMin] + [$box xMax]) / 2.0} {
    set x1 [expr {[microns [$box xMin]] - $halo}]
    return [list [expr {$x1 - $port_strip}] $y0 $x1 $y1]
  }
  set x0 [expr {[microns [$box xMax]] + $halo}]
  list $x0 $y0 [expr {$x0 + $port_strip}] $y1
}

set deskew_sram {}
foreach inst [sram_instances] {
  if {[regexp {^g_channel\\?\[(\d+)\\?\]\.} [$inst getName] -> i]} { dict set deskew_sram $i $inst }
}
for {set i 0} {$i < 8} {incr i} {
  lassign $column($i) left right
  set left [expr {$left + $half_channel}]
  set right [expr {$right - $half_channel}]
  set sram [dict get $deskew_sram $i]
  set groups(south_$i) [fence channel_${i}_south [linsert [south_band $left $right] end [port_strip $sram 0]]]
  set groups(north_$i) [fence channel_${i}_north [linsert [north_band $left $right] end [port_strip $sram 1]]]
}
set left [expr {$merge_x0 + $half_channel}]
set right [expr {$merge_x1 - $half_channel}]
set tree_x0 [expr {$left + $floorplan(merge_tree_width)}]
set tree_x1 [expr {$right - $floorplan(merge_tree_width)}]
set groups(merge_tree) [fence merge_tree [concat [north_band $left $tree_x0] [north_band $tree_x1 $right]]]
set merge_boxes [north_band [expr {$tree_x0 + $half_channel}] [expr {$tree_x1 - $half_channel}]]
set low [[$block findInst u_merge.u_output.u_sram_low.u_macro] getBBox]
set high [[$block findInst u_merge.u_output.u_sram_high.u_macro] getBBox]
lappend merge_boxes [list [expr {[microns [$low xMax]] + $halo}] $sram_y0 [expr {[microns [$high xMin]] - $halo}] $sram_y1]


set groups(merge) [fence merge $merge_boxes]
set tagger_x0 [expr {$merge_middle - $floorplan(tagger_width) / 2}]
set tagger_x1 [expr {$merge_middle + $floorplan(tagger_width) / 2}]
set groups(tagger) [fence tagger [south_band $tagger_x0 $tagger_x1]]
set groups(tagger_bus_west) [fence tagger_bus_west [south_band $left [expr {$tagger_x0 - $half_channel}]]]
set groups(tagger_bus_east) [fence tagger_bus_east [south_band [expr {$tagger_x1 + $half_channel}] $right]]
set right [expr {[lindex $column(0) 0] - $half_channel}]
set groups(west) [fence west [list [list $core_x0 $core_y0 $right $trunk_y0] [list $core_x0 $trunk_y1 $right $core_y1]]]

assign_fences

write_db $::env(FLOW_OUTPUT)

set figures [dict create \
  cell_area_um2 [format %.1f $cell_area] \
  scan_growth_um2 [format %.1f $scan_growth] \
  flops $flops \
  macro_area_um2 [format %.1f $macro_area] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  core_x0_um [format %.3f $core_x0] core_y0_um [format %.3f $core_y0] \
  die_width_um [format %.3f $die_x1] die_height_um [format %.3f $die_y1] \
  utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  aspect [format %.4f [expr {$core_width / $core_height}]] \
  sram_y_um [format %.3f $sram_y] sram_top_um [format %.3f $sram_top] sram_orientation $orient \
  sram_gap_um [format %.3f $gap] merge_x0_um [format %.3f $merge_x0] merge_x1_um [format %.3f $merge_x1] \
  trunk_y_um [format %.3f $trunk_y] tag_strip_y_um [format %.3f $tag_y]]
foreach name [lsort [array names groups]] {
  dict set figures ${name}_cells [llength [$groups($name) getInsts]]
}
write_figures $::env(FLOW_FIGURES) $figures
puts "floorplan: [format %.1f $core_width] x [format %.1f $core_height] um core, utilization [dict get $figures utilization]"
