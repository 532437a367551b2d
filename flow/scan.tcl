source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
read_mode func
set block [ord::get_db_block]

# every flop of the scan clocks, found through the timer so that gated branches count too
set flops {}
foreach clock $scan(clocks) {
  set per_clock($clock) 0
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[scan_twin [$inst getMaster]] eq ""} { error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin" }
    dict set flops [$inst getName] $inst
    incr per_clock($clock)
  }
  puts "scan: $per_clock($clock) flops on $clock"
}

# swap each for its twin under the same name; SCE takes the enable, and SCD the flop's own Q until the chains
# are stitched, so that shift holds every flop and each Q already carries the load of a chain
set enable [$block findNet $scan(enable)]
if {$enable eq "NULL"} { error "no net $scan(enable)" }
set growth 0.0
dict for {name inst} $flops {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  set growth [expr {$growth + [master_area $twin] - [master_area $master]}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set group [$inst getGroup]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set swapped [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins { [$swapped findITerm $pin] connect $net }
  [$swapped findITerm SCE] connect $enable
  set q [$swapped findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block ${name}_q] }
  [$swapped findITerm SCD] connect [$q getNet]
  if {$group ne "NULL"} { $group addInst $swapped }
}
global_connect

# the swapped flops must keep their clocks
foreach clock $scan(clocks) {
  set found 0
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm SCE] ne "NULL"} { incr found }
  }
  if {$found != $per_clock($clock)} { error "$clock reaches $found scan flops after the swap, $per_clock($clock) flops before" }
}

set count [dict size $flops]
puts "scan: swapped $count flops, [format %.1f $growth] um2 more"
write_figures $::env(FLOW_FIGURES) [dict create scan_flops $count scan_growth_um2 [format %.1f $growth]]

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
