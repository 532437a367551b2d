source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
set ::clock_tree_built 1
read_mode $place(mode)
placement_rules
set block [ord::get_db_block]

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

route_globally_on_tracks -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt -verbose

# timing on the global routes, then the routes again for the cells that repair moved or added
estimate_parasitics -global_routing
report_timing_summary $::env(FLOW_REPORTS)/groute_first_timing.txt

# the trees were evened out on placement parasitics; the global routes move their means apart again (run r05
# trials: the merge region's tree 0.4 ns ahead of the channels' once routed), so one more round of delay cells
balance_clock_trees -global_routing groute 1
repair_slew_and_load $groute(slew_margin) $groute(cap_margin)
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement
route_globally_on_tracks -congestion_report_file $::env(FLOW_REPORTS)/groute_congestion.rpt -verbose

# antennas: the SRAM pins carry no gate area in their LEF, so margin is kept on every net
repair_antennas $groute(diode) -ratio_margin $groute(antenna_margin)
check_placement

# the diodes load the nets they guard, which left 24 diode pins over the slew limit once routed (run r04), so
# slew and load are repaired again with the diodes in place, and the nets routed and guarded once more
estimate_parasitics -global_routing
repair_slew_and_load $groute(slew_margin) $groute(cap_margin)
# the diodes and the slew repair change the timing that the first repair left (run r12d: -0.065 ns of setup and
# -0.034 ns of hold on the global routes), so setup and hold are repaired once more before the last routing
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement
keep_clock_layers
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
