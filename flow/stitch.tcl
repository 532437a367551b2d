source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
read_mode $place(mode)
placement_rules
set block [ord::get_db_block]

# scan flops by clock tree and band
set domain {}
set bands {}
foreach clock $scan(clocks) {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [dict exists $domain [$inst getName]]} continue
    dict set domain [$inst getName] $clock
    set group [$inst getGroup]
    set side [expr {$group eq "NULL" ? "north" : [lindex [band_sides [$group getName]] 0]}]
    dict lappend bands "$clock $side" $inst
  }
}

# the bands of the trees in the order of the settings, each along a serpentine through strips of the die that
# starts at the end nearer to where the last one stopped; a chain so crosses the SRAM row rarely, and the
# trees meet at few places
set strip [dbu $scan(strip_width)]
set order {}
set last_x 0
foreach {clock side} [join $scan(order)] {
  if {![dict exists $bands "$clock $side"]} continue
  set flops [dict get $bands "$clock $side"]
  set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
  set eastward [expr {abs($last_x - [tcl::mathfunc::min {*}$xs]) <= abs($last_x - [tcl::mathfunc::max {*}$xs])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$eastward ? $x / $strip : -($x / $strip)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $flop 2] }
  set last_x [lindex [[lindex $order end] getLocation] 0]
}
set unordered [expr {[dict size $domain] - [llength $order]}]
if {$unordered} { error "$unordered scan flops lie in no band of scan(order)" }

# ten chains of equal length. The core-clock part of the serpentine and the rest are each cut into ten pieces,
# and each chain runs through half its core piece, the other trees' piece and the other half, so that every
# chain begins and ends on core-clock flops and the scan ports are timed against one tree
set main {}
set rest {}
foreach inst $order {
  if {[dict get $domain [$inst getName]] eq $scan(port_clock)} { lappend main $inst } else { lappend rest $inst }
}
proc piece {list k count} {
  set total [llength $list]
  lrange $list [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]
}
set chains {}
for {set k 0} {$k < $scan(chains)} {incr k} {
  set core [piece $main $k $scan(chains)]
  set half [expr {[llength $core] / 2}]
  lappend chains [concat [lrange $core 0 $half-1] [piece $rest $k $scan(chains)] [lrange $core $half end]]
}

proc net_of {inst pin} { [$inst findITerm $pin] getNet }

proc first_stage {inst} {
  global scan
  foreach pattern $scan(first_stages) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
  }
  return 0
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
puts $table "chain\tflops\tscan_in tree\tscan_out tree\tlockup latches"
for {set k 0} {$k < $scan(chains)} {incr k} {
  set chain [lindex $chains $k]

  # a chain must not end on the first stage of a synchronizer, so the last flop of the chain that is none moves
  # to the end
  if {[first_stage [lindex $chain end]]} {
    for {set at [expr {[llength $chain] - 2}]} {$at >= 0 && [first_stage [lindex $chain $at]]} {incr at -1} {}
    if {$at < 0} { error "chain $k holds only first stages of synchronizers" }
    set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
  }

  set port [$block findBTerm scan_in\[$k\]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$k\]]
    $port connect $previous
  }
  set previous_clock ""
  set latches 0
  foreach inst $chain {
    set clock [dict get $domain [$inst getName]]
    set scd [$inst findITerm SCD]
    $scd disconnect

    # a lockup latch, open while the launching clock is low, where the chain passes to another tree. It stands
    # beside the launching flop, on that flop's tree: beside the receiving flop it stretched its leaf net up to
    # 1.6 mm and broke the slew limit (run r13)
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan(lockup)] scan_lockup_${k}_$latches]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [net_of $launcher CLK]
      set previous [odb::dbNet_create $block scan_lockup_${k}_${latches}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$launcher getLocation]
      $latch setPlacementStatus PLACED
      incr latches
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
  incr lockups $latches
  puts $table "$k\t[llength $chain]\t[dict get $domain [[lindex $chain 0] getName]]\t$clock\t$latches"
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
repair_slew_and_load
assign_fences
detailed_placement

# each Q now also drives the next flop's scan input, which slows some late paths; sizing alone mends that, and
# new cells would have to be legalized again
if {$place(repair_timing)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning
  detailed_placement
}
check_placement
puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/stitch_timing.txt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST)
