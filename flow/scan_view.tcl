source flow/common.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set top [$block getName]
foreach lib $views(slow) { read_liberty $lib }
set ::clock_tree_built 1

# clock tree of every register and lockup latch, as the functional mode names the trees
read_sdc constraints/func.sdc
set domain {}
foreach clock $scan(clocks) {
  foreach cell [concat [all_registers -clock $clock -cells -edge_triggered] [all_registers -clock $clock -cells -level_sensitive]] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# scan clocks and their period while shifting
set_mode shift
define_scene shift -mode shift -liberty $views(slow)
read_sdc -mode shift constraints/shift.sdc
set shift_clocks {}
foreach clock [all_clocks] {
  lappend shift_clocks [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]
}

proc plain {name} { string map {\\ {}} $name }

proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

proc is_scan_flop {master} { expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} }

# buffers and inverters pass the chain on; a cell of one signal input and one signal output is taken as one
proc passes_on {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && [$master getType] eq "CORE"}
}

proc inverts {master} { string match *inv* [$master getName] }

# repair resizes the lockup latches, so any drive strength of the latch counts
set lockup_cells [regsub {_[0-9]+$} $scan(lockup) {_*}]

# the input pins and output ports that a net reaches through buffers and inverters, each with the number of
# inversions on the way modulo 2
proc buffered_loads {net} {
  set found {}
  set open [list [list $net 0]]
  set seen {}
  while {[llength $open]} {
    set open [lassign $open head]
    lassign $head net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![passes_on $master]} {
        lappend found [list pin $iterm $parity]
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend open [list [$out getNet] [expr {$parity ^ [inverts $master]}]]
        }
      }
    }
  }
  return $found
}

# the next element of a chain: a scan input, a lockup latch or a scan output port
proc scan_loads {net} {
  global lockup_cells
  set found {}
  foreach load [buffered_loads $net] {
    lassign $load kind object parity
    if {$kind eq "port"} {
      if {[string match {scan_out\[*\]} [$object getName]]} { lappend found [list port [$object getName] $parity] }
      continue
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop [$inst getMaster]]} {
      lappend found [list flop $inst $parity]
    } elseif {$pin eq "D" && [string match $lockup_cells [[$inst getMaster] getName]]} {
      lappend found [list lockup $inst $parity]
    }
  }
  return $found
}

# chains from each scan input to its scan output
set chains {}
set flops 0
set latches 0
for {set k 0} {$k < $scan(chains)} {incr k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set elements {}
  set length 0
  set lockups 0
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set names [lmap load $next { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
      error "scan chain $k: [llength $next] scan loads after [llength $elements] elements ($names), expected one"
    }
    lassign [lindex $next 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} { error "scan chain $k ends at $object" }
      set out_parity $parity
      break
    }
    set name [$object getName]
    if {![dict exists $domain $name]} { error "scan chain $k: $name is clocked by no tree of scan(clocks)" }
    if {[llength $elements] > 100000} { error "scan chain $k does not end" }
    lappend elements [list $kind [plain $name] [[$object getMaster] getName] [dict get $domain $name] $parity]
    if {$kind eq "flop"} { incr length } else { incr lockups }
    set net [[$object findITerm Q] getNet]
  }
  lappend chains [list $k $length $lockups $out_parity $elements]
  incr flops $length
  incr latches $lockups
}

# scan enable: every scan flop and clock gate below the port through buffers, and the level that selects the
# scan input there
set enable_loads {}
foreach load [buffered_loads [[$block findBTerm $scan(enable)] getNet]] {
  lassign $load kind object parity
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCE"} { dict set enable_loads [[$object getInst] getName] $parity }
}
set enabled_flops 0
set enabled_gates 0
set levels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL"} continue
  set name [$inst getName]
  if {![dict exists $enable_loads $name]} { error "$name has its SCE pin off the scan enable" }
  dict set levels [expr {1 - [dict get $enable_loads $name]}] 1
  if {[is_scan_flop $master]} { incr enabled_flops } else { incr enabled_gates }
}
if {[dict size $levels] != 1} { error "the scan enable reaches some SCE pins inverted and some not" }
if {$enabled_flops != $flops} { error "$enabled_flops scan flops on the scan enable, $flops on the chains" }

# the description
set lines {}
lappend lines "\{" "  \"design\": [quoted $top]," "  \"traced_from\": [quoted [file tail $::env(FLOW_INPUT)]],"
lappend lines "  \"scan_enable\": \{\"port\": [quoted $scan(enable)], \"shift_level\": [dict keys $levels], \"scan_flops\": $enabled_flops, \"clock_gates\": $enabled_gates\},"
set clocks {}
foreach {name port period} $shift_clocks {
  lappend clocks "    \{\"name\": [quoted $name], \"port\": [quoted $port], \"period_ns\": [format %.3f $period], \"frequency_mhz\": [format %.3f [expr {1000.0 / $period}]]\}"
}
lappend lines "  \"shift_clocks\": \[" [join $clocks ",\n"] "  \],"
lappend lines "  \"chains\": \["
set blocks {}
foreach chain $chains {
  lassign $chain k length lockups out_parity elements
  set rows {}
  foreach element $elements {
    lassign $element kind name cell clock parity
    lappend rows "        \{\"kind\": [quoted $kind], \"instance\": [quoted $name], \"cell\": [quoted $cell], \"clock\": [quoted $clock], \"inverted\": [expr {$parity ? "true" : "false"}]\}"
  }
  lappend blocks [join [list "    \{\"chain\": $k, \"scan_in\": [quoted scan_in\[$k\]], \"scan_out\": [quoted scan_out\[$k\]], \"length\": $length, \"lockup_latches\": $lockups, \"output_inverted\": [expr {$out_parity ? "true" : "false"}]," "      \"elements\": \[" [join $rows ",\n"] "      \]\}"] \n]
}
lappend lines [join $blocks ",\n"] "  \]" "\}"
set file [open $::env(FLOW_OUTPUT) w]
puts $file [join $lines \n]
close $file

set lengths [lmap chain $chains { lindex $chain 1 }]
puts "scan view: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches, $enabled_gates clock gates on $scan(enable)"
puts "scan view: wrote $::env(FLOW_OUTPUT)"
