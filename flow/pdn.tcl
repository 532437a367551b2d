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
add_pdn_stripe -grid core -layer $pdn(horizontal_layer) -width $pdn(horizontal_width) \
  -pitch $horizontal_pitch -spacing [expr {$horizontal_pitch / 2 - $pdn(horizontal_width)}] -offset $horizontal_offset
foreach pair $rail_pairs {
  lassign $pair low high first
  add_pdn_stripe -grid core -layer $pdn(horizontal_layer) -width $pdn(sram_strap_width) \
    -spacing [expr {$high - $low - $pdn(sram_strap_width)}] -starts_with $first \
    -offset [expr {$low - $core_y0}] -pitch [microns [[$block getDieArea] dy]] -number_of_straps 2
}
add_pdn_connect -grid core -layers [list met1 $pdn(vertical_layer)]
add_pdn_connect -grid core -layers [list $pdn(vertical_layer) $pdn(horizontal_layer)]

# the SRAMs join the straps over their rails; the halo keeps the core straps off their pin edges
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo $floorplan(sram_halo)
add_pdn_connect -grid sram -layers [list $pdn(vertical_layer) $pdn(horizontal_layer)]

pdngen

foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}
check_sram_supplies

write_db $::env(FLOW_OUTPUT)
