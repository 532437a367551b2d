source flow/settings.tcl
set_thread_count $::env(THREADS)

# slow corner first, macros last, as the first library sets the units
set libraries $views(slow)
read_liberty -dont_use $synth(dont_use) [lindex $libraries 0]
foreach lib [lrange $libraries 1 end] { read_liberty $lib }
read_lef [list $views(tech_lef) $views(cell_lef) $views(macro_lef)]

set sources {}
foreach dir $::env(SYNTH_INCLUDES) { lappend sources -include $dir }
read_rtl -top $::env(SYNTH_TOP) {*}$sources $::env(SYNTH_FILES)

# every module keeps its borders, so that every cell name begins with its instance path and the floorplan finds
# a unit's cells by name; optimising across the borders (-across) shared logic between channels and left it at
# the top, where it fed the whole south band from one place
set_keep_hierarchy -all

# registers stay as the RTL names them, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $synth(sdc)

# the regional gates are instantiated in the RTL and must stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ $synth(clock_gate)"]
if {![llength $gates]} { error "no instance of $synth(clock_gate) in the design" }
set_dont_touch $gates

synthesize -effort $synth(effort)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
write_register_record $reports/synth_registers.tsv
write_netlist -flat -paths $::env(SYNTH_OUT)
