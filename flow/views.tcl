source flow/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner ni {slow typical fast}} { error "FLOW_CORNER must be slow, typical or fast, not $corner" }
set spef $::env(FLOW_SPEF)
set rules $::env(FLOW_RULES)
foreach file [list $spef $rules] {
  if {![file isfile $file]} { error "views: $file does not exist" }
}
set out $::env(FLOW_VIEWS)
file mkdir $out

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set top [$block getName]

# one corner a session: with two loaded, the fast model takes part of the slow corner's clock-to-output and hides
# hold misses at the top
foreach lib $views($corner) { read_liberty $lib }
if {![regexp {__(\w+)\.lib$} [lindex $views($corner) 0] -> condition]} {
  error "no process corner in the name of [lindex $views($corner) 0]"
}
source $views(wire_rc)

# the views are of the finished layout, so the constraints propagate every clock
set ::clock_tree_built 1

# run-time copy of the constraints without the board's driving cell, since write_timing_model counts it into
# every arc from an input, the clock port's too, where the top has drivers of its own
set model_sdc [file join $::env(FLOW_BUILD) views_sdc $corner]
file mkdir $model_sdc
set dropped 0
foreach file [glob constraints/*.sdc constraints/*.tcl] {
  set source [open $file]
  set lines {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index $line end] eq "\\"} { error "$file: set_driving_cell runs over several lines" }
      incr dropped
      continue
    }
    lappend lines $line
  }
  close $source
  set copy [open [file join $model_sdc [file tail $file]] w]
  puts $copy [join $lines \n]
  close $copy
}
puts "views: $dropped set_driving_cell lines left out of the model's constraints in $model_sdc"

# timing model of the functional mode
read_spef $spef
read_sdc [file join $model_sdc func.sdc]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$condition -cell_name $top [file join $out ${top}_$condition.lib]
set written [list ${top}_$condition.lib]

# parasitics of the corner, with the rules they were extracted with beside them
set copy [file join $out ${top}_$condition.spef]
file copy -force $spef $copy
# the copy keeps the source's time, which would leave it older than the stamp that make compares it with
file mtime $copy [clock seconds]
set note [open $copy.rules w]
puts $note "spef [file tail $copy]"
puts $note "copied from $spef"
puts $note "extraction rules $rules"
puts $note "corner $condition"
close $note
lappend written [file tail $copy] [file tail $copy].rules

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]

  # the plain netlist leaves out the cells that drive nothing (taps, decaps, fill, antenna diodes), the power
  # netlist holds every cell
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set drives 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} { set drives 1 }
    }
    if {!$drives} { lappend physical [$master getName] }
  }
  puts "views: left out of $top.v: [lsort $physical]"
  write_verilog -remove_cells $physical [file join $out $top.v]
  write_verilog -include_pwr_gnd [file join $out ${top}_pg.v]
  lappend written $top.lef $top.v ${top}_pg.v

  # each mode from its own constraints, in a scene of its own, since the port delays follow the clock tree as
  # that mode times it; the first scene defined replaces the model's
  foreach mode {func shift} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $views($corner)
    read_spef $spef
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc [file join $out ${top}_$mode.sdc]
    lappend written ${top}_$mode.sdc
  }
}

foreach name $written {
  set path [file join $out $name]
  if {![file exists $path] || [file size $path] == 0} { error "views: $path is missing or empty" }
  puts "views: wrote $path ([file size $path] bytes)"
}
