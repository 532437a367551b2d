source flow/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner ni {slow fast}} { error "FLOW_CORNER must be slow or fast, not $corner" }
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
set out $::env(FLOW_VIEWS)
file mkdir $out

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set top [$block getName]

# one corner a session: with both loaded, the fast model takes part of the slow corner's output delays and hides
# hold misses at the top
foreach lib $views($corner) { read_liberty $lib }
if {![regexp {__(\w+)\.lib$} [lindex $views($corner) 0] -> condition]} {
  error "no process corner in the name of [lindex $views($corner) 0]"
}
source $views(wire_rc)

# the views are of the finished layout, so the constraints propagate every clock
set ::clock_tree_built 1

# parasitics
proc load_parasitics {} {
  global spef block
  if {$spef ne ""} {
    read_spef $spef
    return "read from [file tail $spef]"
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { error "the layout is routed: give its extracted parasitics in FLOW_SPEF" }
  }
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      estimate_parasitics -global_routing
      return "estimated from the global route"
    }
  }
  estimate_parasitics -placement
  return "estimated from the placement"
}

# run-time copy of the constraints without the board's driving cell, since write_timing_model can count it into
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
puts "views: parasitics [load_parasitics]"
read_sdc [file join $model_sdc func.sdc]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$condition -cell_name $top [file join $out ${top}_$condition.lib]

set written [list ${top}_$condition.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]

  # the plain netlist leaves out cells without logic (taps, decaps, fill), the power netlist holds every cell
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set logic 1 }
    }
    if {!$logic} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical [file join $out $top.v]
  write_verilog -include_pwr_gnd [file join $out ${top}_pg.v]
  lappend written $top.lef $top.v ${top}_pg.v

  # each mode from its own constraints, in a scene of its own, since the port delays follow the clock tree as
  # that mode times it; the first scene defined replaces the model's
  foreach mode {func shift} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $views($corner)
    puts "views: parasitics for $mode [load_parasitics]"
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc [file join $out ${top}_$mode.sdc]
    lappend written ${top}_$mode.sdc
  }

  if {$spef ne ""} {
    # the copy keeps the source's time, which would leave it older than the stamp that make compares it with
    file copy -force $spef [file join $out $top.spef]
    file mtime [file join $out $top.spef] [clock seconds]
    lappend written $top.spef
  }
}

foreach name $written {
  set path [file join $out $name]
  if {![file exists $path] || [file size $path] == 0} { error "views: $path is missing or empty" }
  puts "views: wrote $path ([file size $path] bytes)"
}
