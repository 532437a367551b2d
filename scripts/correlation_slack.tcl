source flow/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner ni {slow typical fast}} { error "correlation: FLOW_CORNER must be slow, typical or fast, not $corner" }
if {![regexp {__(\w+)\.lib$} [lindex $views($corner) 0] -> condition]} {
  error "correlation: no process corner in the name of [lindex $views($corner) 0]"
}
set spef $::env(FLOW_SPEF)
if {![file isfile $spef]} { error "correlation: the parasitics of corner $corner, $spef, do not exist" }
set out_file $::env(FLOW_OUTPUT)
file delete $out_file

# views and parasitics
read_db $::env(FLOW_INPUT)
foreach lib $views($corner) { read_liberty $lib }
source $views(wire_rc)
set ::clock_tree_built 1
read_spef -name $corner $spef

# functional mode with scan enable held
# read_mode would free the scan enable, which sign-off holds by case analysis
set_mode func
define_scene func -mode func -liberty $views($corner) -spef $corner
read_sdc -mode func constraints/func.sdc

# loaded nets without parasitics
# tie cells and unused macro outputs drive no load, and the file leaves their nets out
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
    if {$net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { lappend bare $name }
  }
}
if {[llength $bare]} {
  error "correlation: [llength $bare] loaded drivers have no parasitics in [file tail $spef], among them [join [lrange $bare 0 4] {, }]"
}

# worst slack by endpoint kind
# sign-off gives registers and macros apart from outputs, and a borrowing latch reads zero setup. One path an
# endpoint and one more a group than outputs and latches finds each group's worst endpoint of every kind
set latches {}
foreach pin [all_registers -level_sensitive -data_pins] { dict set latches [get_full_name $pin] 1 }
set count [expr {[llength [all_outputs]] + [dict size $latches] + 1}]
set records [list [join [list corner $corner $condition] \t] [join [list parasitics [file tail $spef]] \t]]
foreach {check delay} {setup max hold min} {
  foreach kind {inner edge output} { set worst($kind) "" }
  foreach path [find_timing_paths -path_delay $delay -scenes func -group_path_count $count -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { error "correlation: $check slack '$slack' is no number" }
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
      set kinds output
    } elseif {[dict exists $latches $name]} {
      set kinds inner
    } else {
      set kinds {inner edge}
    }
    foreach kind $kinds {
      if {$worst($kind) eq "" || $slack < $worst($kind)} {
        set worst($kind) $slack
        set at($kind) $name
      }
    }
  }
  foreach kind {inner edge output} {
    if {$worst($kind) eq ""} { error "correlation: no $kind endpoint has a $check path at corner $corner" }
    lappend records [join [list slack $check $kind [format %.4f $worst($kind)] $at($kind)] \t]
  }
}

# edges over 0.3 ns, to four digits
set_max_transition 0.3 [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> pin slew]} { error "correlation: unparsed line of the slew report: $line" }
  lappend records [join [list slew $pin $slew] \t]
}

# records
set out [open $out_file w]
puts $out [join $records \n]
close $out
puts "correlation: slacks of corner $corner ($condition) on [file tail $spef] written to $out_file"
