source flow/common.tcl

set workload $::env(FLOW_WORKLOAD)

read_db $::env(FLOW_INPUT)
read_liberty $::env(FLOW_CELL_LIB)
read_liberty $::env(FLOW_SRAM_LIB)

# the constraints propagate every clock once the tree is said to be built, so that clock pins see their real slew
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(FLOW_SPEF)
read_saif -scope $::env(FLOW_ACTIVITY_SCOPE) $::env(FLOW_ACTIVITY)

# annotation
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { dict set counts $origin $count }
}
if {![dict exists $counts unannotated] || ![dict exists $counts saif]} {
  error "power: no pin counts in the activity annotation report"
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated_share [expr {double([dict get $counts saif]) / $pins}]
if {$annotated_share < 0.99} {
  error [format "power: only %.2f%% of %d pins have an activity from the dump" [expr {100 * $annotated_share}] $pins]
}

# power by group
report_power -digits 4
report_power -format json -digits 6 > $::env(FLOW_REPORTS)/$workload.power.json

set srams [get_cells -filter "ref_name == $sram_master"]
report_power -instances $srams -digits 4

# each clock's tree, traced from its port through buffers, inverters and gates, and its registers
proc clock_tree {port} {
  set cells {}
  set nets [get_nets -of_objects [get_ports $port]]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {__(clkbuf|clkinv|clkdlybuf\w*|dlygate\w*|buf|inv|sdlclkp)_\d+$} $master]} continue
      lappend cells $cell
      lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set nets $next
  }
  return $cells
}

set figures [dict create workload $workload pins $pins annotated_share $annotated_share srams [llength $srams] \
  sram_master $sram_master database [file normalize $::env(FLOW_INPUT)] spef [file normalize $::env(FLOW_SPEF)] \
  activity [file normalize $::env(FLOW_ACTIVITY)]]
foreach clock {core_clk tag_clk apb_pclk} {
  set tree [clock_tree $clock]
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[get_property $cell ref_name] ne $sram_master} { lappend registers $cell }
  }
  report_power -instances $tree -format json -digits 6 > $::env(FLOW_REPORTS)/$workload.tree_$clock.json
  report_power -instances $registers -format json -digits 6 > $::env(FLOW_REPORTS)/$workload.registers_$clock.json
  dict set figures ${clock}_tree_cells [llength $tree]
  dict set figures ${clock}_registers [llength $registers]
  puts "power: $clock tree of [llength $tree] cells, [llength $registers] registers"
}

write_figures $::env(FLOW_REPORTS)/$workload.figures.json $figures
puts "power: $workload done"
