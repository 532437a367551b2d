source flow/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner ni {slow fast}} { error "FLOW_CORNER must be slow or fast, not $corner" }
set spef $::env(FLOW_SPEF)
set sdc $::env(FLOW_SDC)
foreach file [list $::env(FLOW_INPUT) $spef $sdc] {
  if {![file exists $file]} { error "scan hops: no file $file" }
}

# one corner a session, as for the views
read_db $::env(FLOW_INPUT)
foreach lib $views($corner) { read_liberty $lib }
read_spef $spef

# the shift mode alone
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]
set faults {}
set lockup_cell [regsub {_\d+$} $scan(lockup) {}]

proc sta_name {inst} { string map {\\ {}} [$inst getName] }

proc is_lockup {inst} {
  global lockup_cell
  string match ${lockup_cell}_* [[$inst getMaster] getName]
}

# buffers and inverters that repair may have put into a chain, by their Liberty function
set passes {}
proc passes_through {master} {
  global passes
  set name [$master getName]
  if {![dict exists $passes $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set passes $name [expr {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $passes $name
}

# the next scan input, lockup latch or scan output behind a net, through buffers and inverters only. Only the
# nets on the way to a single load go to the parasitics check, because repair leaves buffers on side branches
# that drive nothing and have no extracted wire
set walked {}
proc chain_loads {net} {
  global walked
  set found {}
  set nets [list $net]
  set came_from [dict create [$net getName] ""]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list $bterm $net] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([is_lockup $inst] && $pin eq "D")} {
          lappend found [list $iterm $net]
        } elseif {[passes_through [$inst getMaster]]} {
          foreach out [$inst getITerms] {
            set out_net [$out getNet]
            if {![$out isOutputSignal] || $out_net eq "NULL" || [dict exists $came_from [$out_net getName]]} continue
            dict set came_from [$out_net getName] $net
            lappend next $out_net
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] == 1} {
    set net [lindex $found 0 1]
    while {$net ne ""} {
      dict set walked [$net getName] $net
      set net [dict get $came_from [$net getName]]
    }
  }
  lmap load $found { lindex $load 0 }
}

proc clock_of {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] != 1} { return "" }
  get_name [lindex $clocks 0]
}

# one tester clock, so every scan clock with the same period and edges
set shapes {}
foreach clock [all_clocks] { dict lappend shapes [list [get_property $clock period] [$clock waveform]] [get_name $clock] }
if {[dict size $shapes] != 1} { lappend faults "the scan clocks differ in period or edges: $shapes" }

# chains from scan_in to scan_out, each element {kind instance clock}
set chains {}
set port_count [llength [get_ports {scan_in[*]}]]
if {$port_count != $scan(chains)} { lappend faults "$port_count scan_in ports for $scan(chains) chains" }
for {set k 0} {$k < $scan(chains)} {incr k} {
  set port [$block findBTerm scan_in\[$k\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$k\] drives nothing"
    continue
  }
  set net [$port getNet]
  set chain {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { expr {[$load getTypeName] eq "dbBTerm" ? [$load getName] : "[sta_name [$load getInst]]/[[$load getMTerm] getName]"} }]
      lappend faults "chain $k: [llength $loads] scan loads after [llength $chain] elements ($names)"
      break
    }
    set load [lindex $loads 0]
    if {[$load getTypeName] eq "dbBTerm"} {
      if {[$load getName] ne "scan_out\[$k\]"} { lappend faults "chain $k ends at [$load getName]" }
      break
    }
    set inst [$load getInst]
    if {[is_lockup $inst]} {
      set kind latch
      set clock [clock_of [sta_name $inst]/GATE_N]
    } else {
      set kind flop
      set clock [clock_of [sta_name $inst]/CLK]
    }
    if {$clock eq ""} { lappend faults "[sta_name $inst] has no single scan clock" }
    lappend chain [list $kind $inst $clock]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $k stops at [sta_name $inst]/Q"
      break
    }
  }
  lappend chains $chain
}

# every net of the chains with its extracted wire
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "Found *" $line]} { dict set bare $line 1 }
}
dict for {name net} $walked {
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? $name : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  if {[dict exists $bare $driver_name]} { lappend faults "chain net $name lacks parasitics in [file tail $spef]" }
}

# every scan flop and lockup latch on exactly one chain
set on_chain {}
foreach chain $chains {
  foreach element $chain { dict incr on_chain [sta_name [lindex $element 1]] }
}
set flops 0
set latches 0
foreach inst [$block getInsts] {
  set scan_flop [expr {[$inst findITerm SCD] ne "NULL"}]
  if {!$scan_flop && ![is_lockup $inst]} continue
  if {$scan_flop} { incr flops } else { incr latches }
  set name [sta_name $inst]
  if {![dict exists $on_chain $name]} {
    lappend faults "$name is on no chain"
  } elseif {[dict get $on_chain $name] > 1} {
    lappend faults "$name is on [dict get $on_chain $name] chains"
  }
}

# the D inputs are false in shift only while scan_en holds every scan enable high
set open_enables 0
foreach chain $chains {
  foreach element $chain {
    lassign $element kind inst
    if {$kind ne "flop"} continue
    set enable [get_pins [sta_name $inst]/SCE]
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
      if {$open_enables < 10} { lappend faults "[get_full_name $enable] is not held at 1 in shift" }
      incr open_enables
    }
  }
}
if {$open_enables > 10} { lappend faults "[expr {$open_enables - 10}] more scan enables not held at 1" }

# hops, each a flop followed through any lockup latches by a flop of another clock
set hops {}
set k -1
foreach chain $chains {
  incr k
  set launch ""
  set between {}
  foreach element $chain {
    lassign $element kind inst clock
    if {$kind eq "latch"} {
      if {$launch eq ""} { lappend faults "chain $k begins with lockup latch [sta_name $inst]" }
      lappend between $element
      continue
    }
    if {$launch ne "" && $clock ne [lindex $launch 2]} {
      lappend hops [list $k $launch $between $element]
    } elseif {[llength $between]} {
      lappend faults "lockup latch [sta_name [lindex $between 0 1]] in chain $k sits between two flops of [lindex $launch 2]"
    }
    set launch $element
    set between {}
  }
  if {[llength $between]} { lappend faults "chain $k ends with lockup latch [sta_name [lindex $between 0 1]]" }
}
if {![llength $hops]} { lappend faults "no chain passes from one clock tree to another" }

# worst slack of one timed stretch of a hop, or "untimed"
proc stretch_slack {side from to} {
  set ends [find_timing_paths -path_delay $side {*}$from -to [get_pins $to]]
  if {![llength $ends]} { return untimed }
  get_property [lindex $ends 0] slack
}

proc in_ns {value} {
  if {$value eq "untimed"} { return $value }
  format %.3f $value
}

proc worst {values} {
  if {"untimed" in $values} { return untimed }
  tcl::mathfunc::min {*}$values
}

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set detail [open $reports/scan_hops_$corner.rpt w]
set rows {}
set failing 0
foreach hop $hops {
  lassign $hop k launch between capture
  set from [list -from [get_pins [sta_name [lindex $launch 1]]/CLK]]
  set stretches {}
  foreach latch $between {
    lappend stretches $from [sta_name [lindex $latch 1]]/D
    set from [list -through [get_pins [sta_name [lindex $latch 1]]/Q]]
  }
  lappend stretches $from [sta_name [lindex $capture 1]]/SCD
  set setup {}
  set hold {}
  foreach {from to} $stretches {
    lappend setup [stretch_slack max $from $to]
    lappend hold [stretch_slack min $from $to]
    foreach side {max min} {
      with_output_to_variable text { report_checks -path_delay $side {*}$from -to [get_pins $to] -format full_clock_expanded -digits 3 }
      puts $detail $text
    }
  }
  set latch_names [join [lmap latch $between { sta_name [lindex $latch 1] }] ,]
  set latch_clocks [join [lmap latch $between { lindex $latch 2 }] ,]
  set row [list $k [sta_name [lindex $launch 1]] [lindex $launch 2] [expr {$latch_names eq "" ? "-" : $latch_names}] \
    [expr {$latch_clocks eq "" ? "-" : $latch_clocks}] [sta_name [lindex $capture 1]] [lindex $capture 2] [worst $setup] [worst $hold] $setup $hold]
  set missed 0
  foreach value [concat $setup $hold] {
    if {$value eq "untimed" || $value < 0} { set missed 1 }
  }
  incr failing $missed
  lappend rows $row
}
close $detail

set condition [file rootname [file tail [lindex $views($corner) 0]]]
set table [open $reports/scan_hops_$corner.tsv w]
puts $table "# $condition [file tail $spef] [file tail $sdc]"
puts $table [join {chain launch launch_clock latch latch_clock capture capture_clock setup_ns hold_ns setup_by_stretch hold_by_stretch} \t]
foreach row $rows {
  lassign $row k launch launch_clock latch latch_clock capture capture_clock setup hold setups holds
  set setup [in_ns $setup]
  set hold [in_ns $hold]
  set setups [join [lmap value $setups { in_ns $value }] ,]
  set holds [join [lmap value $holds { in_ns $value }] ,]
  puts $table [join [list $k $launch $launch_clock $latch $latch_clock $capture $capture_clock $setup $hold $setups $holds] \t]
  puts "scan hop: chain $k $launch_clock to $capture_clock through $latch ($latch_clock), setup $setups ns, hold $holds ns"
}
puts $table "# end [llength $rows] hops, $flops scan flops, $latches lockup latches, [llength $faults] faults, $failing failing"
close $table

foreach fault $faults { puts "scan fault: $fault" }
puts "scan hops ($corner, $condition): [llength $chains] chains, $flops scan flops, $latches lockup latches, [llength $rows] hops, $failing failing"
if {[llength $faults] || $failing} { error "scan hops: [llength $faults] faults, $failing hops failing or untimed" }
