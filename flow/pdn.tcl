source flow/common.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .*u_macro -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .*u_macro -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# SRAM rails: a turned SRAM has its supplies as met4 stripes across both ends, ground outside and power inside,
# so each rail gets a met5 strap of its own and the core straps are spaced to pass between the two pairs
set sram [lindex [sram_instances] 0]
set rails {}
foreach iterm [$sram getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND}} continue
  foreach {layer box} [join [$iterm getGeometries]] {
    if {[$layer getName] ne $pdn(vertical_layer)} continue
    lappend rails [list [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}] [[$iterm getNet] getName]]
  }
}
set rails [lsort -real -index 0 $rails]
if {[llength $rails] != 4} { error "expected four $pdn(vertical_layer) supply rails on [$sram getName], found [llength $rails]" }
foreach pair {{0 1} {2 3}} {
  lassign [lindex $rails [lindex $pair 0]] low first
  lassign [lindex $rails [lindex $pair 1]] high
  lappend rail_pairs [list $low $high [expr {$first eq "VPWR" ? "POWER" : "GROUND"}]]
}
lassign [lindex $rail_pairs 0] bottom_low bottom_high
lassign [lindex $rail_pairs 1] top_low top_high
set span [expr {($top_low + $top_high - $bottom_low - $bottom_high) / 2}]
set half_pitch [expr {$span / round($span / ($pdn(horizontal_pitch) / 2))}]
set horizontal_pitch [expr {round(2 * $half_pitch / 0.01) * 0.01}]
set core_y0 [microns [[$block getCoreArea] yMin]]
set horizontal_offset [expr {fmod(($bottom_low + $bottom_high + $half_pitch) / 2 - $core_y0, $horizontal_pitch)}]
set horizontal_offset [expr {round($horizontal_offset / 0.005) * 0.005}]

# core grid: rails on met1, straps on met4 and met5
define_pdn_grid -name core -pins $pdn(horizontal_layer)
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $pdn(vertical_layer) -width $pdn(vertical_width) \
  -pitch $pdn(vertical_pitch) -offset $pdn(vertical_offset)
# the top straps run out to the die's west and east edges, where the chip joins them
add_pdn_stripe -grid core -layer $pdn(horizontal_layer) -width $pdn(horizontal_width) \
  -pitch $horizontal_pitch -spacing [expr {$horizontal_pitch / 2 - $pdn(horizontal_width)}] -offset $horizontal_offset \
  -extend_to_boundary
foreach pair $rail_pairs {
  lassign $pair low high first
  add_pdn_stripe -grid core -layer $pdn(horizontal_layer) -width $pdn(sram_strap_width) \
    -spacing [expr {$high - $low - $pdn(sram_strap_width)}] -starts_with $first \
    -offset [expr {$low - $core_y0}] -pitch [microns [[$block getDieArea] dy]] -number_of_straps 2 \
    -extend_to_boundary
}
add_pdn_connect -grid core -layers [list met1 $pdn(vertical_layer)]
add_pdn_connect -grid core -layers [list $pdn(vertical_layer) $pdn(horizontal_layer)]

# the SRAMs join the straps over their rails; the halo keeps the core straps off their pin edges
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo $floorplan(sram_halo)
add_pdn_connect -grid sram -layers [list $pdn(vertical_layer) $pdn(horizontal_layer)]

pdngen

# supply pins only where the chip can reach the grid: met5 is the kit's top metal and the block's abstract
# covers it but for the straps, so the pins are a stretch of pdn(pin_length) of each strap where it meets the
# die's west or east edge, and nowhere else; a net with a strap that reaches neither edge stops the flow
set die [$block getDieArea]
set pin_length [expr {round($pdn(pin_length) * [$block getDbUnitsPerMicron])}]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  # the net's top-metal shapes, joined along each strap
  set spans [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pdn(horizontal_layer)} continue
      dict lappend spans [list [$wire yMin] [$wire yMax]] [list [$wire xMin] [$wire xMax]]
    }
  }
  set layer [[$block getDataBase] getTech]
  set layer [$layer findLayer $pdn(horizontal_layer)]
  set straps 0
  set pins 0
  dict for {rows pieces} $spans {
    lassign $rows y0 y1
    set runs {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece a b
      if {[llength $runs] > 0 && $a <= [lindex $runs end 1]} {
        lset runs end 1 [expr {max([lindex $runs end 1], $b)}]
      } else {
        lappend runs [list $a $b]
      }
    }
    foreach run $runs {
      lassign $run a b
      if {$b - $a < 2 * $pin_length} continue
      incr straps
      set ends {}
      if {$a == [$die xMin]} { lappend ends [list $a [expr {$a + $pin_length}]] }
      if {$b == [$die xMax]} { lappend ends [list [expr {$b - $pin_length}] $b] }
      if {[llength $ends] == 0} {
        error "$net_name strap at y [microns $y0] from x [microns $a] to [microns $b] reaches neither edge of the die"
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [lindex $end 0] $y0 [lindex $end 1] $y1
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} { error "$net_name has no $pdn(horizontal_layer) strap to take a pin" }
  puts "pdn: $net_name has $pins pins at the die's edges on $straps $pdn(horizontal_layer) straps"
}

foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}
check_sram_supplies

write_db $::env(FLOW_OUTPUT)
