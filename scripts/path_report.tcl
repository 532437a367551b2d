# one path of the routed layout at the slow corner on the maximum-RC extraction, with the clock tree expanded,
# and the locations of its two registers: PATH_FROM and PATH_TO name a register clock pin and a register input
source flow/common.tcl

read_db $::env(PATH_DB)
read_timing_views
set ::clock_tree_built 1
read_mode func
read_spef -corner slow $::env(PATH_SPEF_MAX)
read_spef -corner fast $::env(PATH_SPEF_MIN)

set from [get_pins $::env(PATH_FROM)]
set to [get_pins $::env(PATH_TO)]
if {[llength $from] != 1 || [llength $to] != 1} { error "path_report: PATH_FROM and PATH_TO must each name one pin" }
report_checks -from $from -to $to -corner slow -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3
foreach pin [list $from $to] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  puts "path_report: [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) um"
}
