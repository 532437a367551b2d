source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
read_mode $place(mode)
set block [ord::get_db_block]

# scan flops by clock, each along a serpentine through columns of the die, west to east for the first clock
# and back for the next, so that a chain runs through neighbours and two clocks meet at one end of the die
set strip [dbu $scan(strip_width)]
set order {}
set domain {}
set west_to_east 1
foreach clock $scan(clocks) {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCE] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    if {!$west_to_east} { set column [expr {-$column}] }
    lappend flops [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    dict set domain [$inst getName] $clock
  }
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lappend order [lindex $flop 2] }
  set west_to_east [expr {!$west_to_east}]
}

# ten chains of equal length, cut from the serpentine in order
set total [llength $order]
set chains {}
for {set k 0} {$k < $scan(chains)} {incr k} {
  lappend chains [lrange $order [expr {$k * $total / $scan(chains)}] [expr {($k + 1) * $total / $scan(chains) - 1}]]
}

proc net_of {inst pin} { [$inst findITerm $pin] getNet }

# a chain must not end on the first stage of a synchroniser, whose data comes from another clock
proc synchroniser_stage {inst} {
  global domain
  set driver [[net_of $inst D] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [[$driver getInst] getName]
  expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain [$inst getName]]}
}

# the scan output port is tied low in the RTL: follow it back through its port buffer to the tie
proc scan_output_load {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    set driver [[$load getNet] getFirstOutput]
  }
  if {[info exists load]} { return $load }
  return [[ord::get_db_block] findBTerm $port]
}

set lockups 0
set lengths {}
set table [open $::env(FLOW_REPORTS)/scan_chains.tsv w]
puts $table "chain\tflops\tscan_in clock\tscan_out clock"
for {set k 0} {$k < $scan(chains)} {incr k} {
  set chain [lindex $chains $k]
  if {[synchroniser_stage [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
  }
  set port [$block findBTerm scan_in\[$k\]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$k\]]
    $port connect $previous
  }
  set previous_clock ""
  foreach inst $chain {
    set clock [dict get $domain [$inst getName]]
    set scd [$inst findITerm SCD]
    $scd disconnect

    # a lockup latch, open while the launching clock is low, where two clocks meet within a chain
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan(lockup)] scan_lockup_$k]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [net_of $launcher CLK]
      set previous [odb::dbNet_create $block scan_lockup_${k}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    $scd connect $previous
    set previous [net_of $inst Q]
    set previous_clock $clock
    set launcher $inst
  }
  set load [scan_output_load scan_out\[$k\]]
  $load disconnect
  $load connect $previous
  lappend lengths [llength $chain]
  puts $table "$k\t[llength $chain]\t[dict get $domain [[lindex $chain 0] getName]]\t$clock"
}
close $table

# ties left driving nothing go
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

global_connect
estimate_parasitics -placement
repair_design -case_ports
fit_groups_to_places
detailed_placement
check_placement
puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/stitch_timing.txt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
