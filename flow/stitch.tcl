source flow/common.tcl

read_db $::env(FLOW_INPUT)
read_timing_views
read_mode $place(mode)
placement_rules
set block [ord::get_db_block]

# scan flops by clock tree and band
set domain {}
set flops {}
foreach clock $scan(clocks) {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [dict exists $domain [$inst getName]]} continue
    dict set domain [$inst getName] $clock
    set group [$inst getGroup]
    set side [expr {$group eq "NULL" ? "north" : [lindex [band_sides [$group getName]] 0]}]
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst $clock $side]
  }
}

# a serpentine through strips of the die, west to east; the first strip runs up (or down), the next the other way
set strip [dbu $scan(strip_width)]
proc serpentine {items first_up} {
  global strip
  if {![llength $items]} { return {} }
  set first [expr {[tcl::mathfunc::min {*}[lmap item $items { lindex $item 0 }]] / $strip}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {$x / $strip - $first}]
    lappend keyed [list $column [expr {($column % 2 == 0) == $first_up ? $y : -$y}] $item]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# a loop through a tree's flops, as a list that may begin anywhere: east through the upper half and back west
# through the lower half, each half a serpentine that turns at the halves' border, so that any two flops next to
# each other in the list, the last and the first included, stand side by side
proc loop {items} {
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach item $items { if {[lindex $item 1] >= $middle} { lappend upper $item } else { lappend lower $item } }
  concat [serpentine $upper 1] [lreverse [serpentine $lower 0]]
}

proc net_of {inst pin} { [$inst findITerm $pin] getNet }

proc first_stage {inst} {
  global scan
  foreach pattern $scan(first_stages) {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
  }
  return 0
}

# ten chains of equal length, each one slab of the die from west to east, so that a chain's trees lie side by
# side. A chain runs through its core-clock flops east along the north band and back west along the south band,
# and each other tree's flops in its slab form a loop that the chain leaves and rejoins between the two core-clock
# flops nearest to the loop's ends: every chain begins and ends on core-clock flops, so the scan ports are timed
# against one tree, and each hop from one tree to another runs between neighbouring flops. Chains cut from one
# serpentine a tree, as before, hopped up to 6.3 mm between trees (run r17)
set sorted [lsort -integer -index 0 $flops]
set total [llength $sorted]
set chains {}
for {set k 0} {$k < $scan(chains)} {incr k} {
  set slab [lrange $sorted [expr {$k * $total / $scan(chains)}] [expr {($k + 1) * $total / $scan(chains) - 1}]]
  set trees {}
  foreach item $slab { dict lappend trees "[lindex $item 3] [lindex $item 4]" $item }
  foreach key [dict keys $trees] {
    lassign $key clock side
    if {$clock ne $scan(port_clock)} { dict lappend trees $clock {*}[dict get $trees $key] }
  }
  set north [expr {[dict exists $trees "$scan(port_clock) north"] ? [dict get $trees "$scan(port_clock) north"] : {}}]
  set south [expr {[dict exists $trees "$scan(port_clock) south"] ? [dict get $trees "$scan(port_clock) south"] : {}}]
  set path [concat [serpentine $north 1] [lreverse [serpentine $south 1]]]
  if {[llength $path] < 2} { error "slab $k holds [llength $path] flops of $scan(port_clock)" }

  # a chain must not end on the first stage of a synchronizer, so the last flop of the path that is none moves
  # to the end
  if {[first_stage [lindex $path end 2]]} {
    for {set at [expr {[llength $path] - 2}]} {$at >= 0 && [first_stage [lindex $path $at 2]]} {incr at -1} {}
    if {$at < 0} { error "slab $k holds only first stages of synchronizers on $scan(port_clock)" }
    set path [concat [lreplace $path $at $at] [list [lindex $path $at]]]
  }

  # each loop opens between two of its flops that stand next to each other, and goes in between the two
  # neighbouring core-clock flops nearest to them; a pair of core-clock flops takes one loop. The flop that
  # launches a hop into another tree is never the first stage of a synchronizer, whose output must reach its second
  # stage alone: sign-off's crossing check failed three such stages that fed a lockup latch (run r20)
  set cuts {}
  set path_first [lmap item $path { first_stage [lindex $item 2] }]
  foreach clock $scan(clocks) {
    if {$clock eq $scan(port_clock) || ![dict exists $trees $clock]} continue
    set round [loop [dict get $trees $clock]]
    set round_first [lmap item $round { first_stage [lindex $item 2] }]
    set best ""
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
      if {[dict exists $cuts $i] || [lindex $path_first $i]} continue
      lassign [lindex $path $i] ax ay
      lassign [lindex $path $i+1] bx by
      set previous [lindex $round end]
      set previous_first [lindex $round_first end]
      foreach item $round first $round_first {
        lassign $item x y
        lassign $previous px py
        set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($px - $bx) + abs($py - $by)}]
        if {!$previous_first && ($best eq "" || $cost < $best)} { set best $cost; set at $i; set opening $item }
        set previous $item
        set previous_first $first
      }
    }
    if {$best eq ""} { error "slab $k: no place for the loop of $clock but next to a synchronizer's first stage" }
    set first [lsearch -exact $round $opening]
    dict set cuts $at [concat [lrange $round $first end] [lrange $round 0 $first-1]]
  }
  set chain {}
  for {set i 0} {$i < [llength $path]} {incr i} {
    lappend chain [lindex $path $i 2]
    if {[dict exists $cuts $i]} { foreach item [dict get $cuts $i] { lappend chain [lindex $item 2] } }
  }
  lappend chains $chain
}
if {[llength [concat {*}$chains]] != [dict size $domain]} { error "the chains hold [llength [concat {*}$chains]] of [dict size $domain] scan flops" }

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
# each hop from one tree to another: its latch, launching and receiving flops, and the distance between the two
# flops as placed
set hops {}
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
      lappend hops [list $k $latch $launcher $inst $previous_clock $clock [distance [$launcher getLocation] [$inst getLocation]]]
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

# the legalizer took 8 of the 22 latches 52 to 163 um from their launching flops, to the first row of their fence's
# box, where rows beside the flop stood up to 99% free (run r20). With scan(lockup_reach) above 0, each latch so far
# from its launching flop takes that flop's fence, or none with it, and the free stretch of a row nearest to the
# flop inside that fence, with a site to spare on each side
set reach [dbu $scan(lockup_reach)]
set far {}
foreach hop $hops {
  lassign $hop k latch launcher
  if {$reach > 0 && [distance [$latch getLocation] [$launcher getLocation]] > $reach} { lappend far $latch $launcher }
}
if {[llength $far]} {
  set requests {}
  foreach {latch launcher} $far {
    set group [$latch getGroup]
    if {$group ne "NULL"} { $group removeInst $latch }
    set group [$launcher getGroup]
    if {$group ne "NULL"} { $group addInst $latch }
    lappend requests $latch {*}[$launcher getLocation]
  }
  set unplaced [place_beside $requests [expr {4 * $reach}]]
  puts "scan: [expr {[llength $far] / 2}] latches stood over [expr {$reach / 1000.0}] um from their launching flops, [expr {[llength $far] / 2 - [llength $unplaced]}] moved beside them"
  detailed_placement
}

# each Q now also drives the next flop's scan input, which slows some late paths; sizing alone mends that, and
# new cells would have to be legalized again
if {$place(repair_timing)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning
  detailed_placement
}
check_placement

# the hops' table, with the latch's distance from each flop once legalized: where a fence has no free site beside
# the launching flop, the latch stands at the nearest free one
set table [open $::env(FLOW_REPORTS)/scan_tree_hops.tsv w]
puts $table "chain\tlockup latch\tfrom tree\tto tree\tflop to flop (um)\tlatch to launching flop (um)\tlatch to receiving flop (um)"
foreach hop $hops {
  lassign $hop k latch launcher receiver from to span
  set spans [lmap flop [list $launcher $receiver] { distance [$latch getLocation] [$flop getLocation] }]
  puts $table [join [list $k [$latch getName] $from $to {*}[lmap um [list $span {*}$spans] { format %.1f [expr {$um / 1000.0}] }]] \t]
}
close $table

puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

estimate_parasitics -placement
report_timing_summary $::env(FLOW_REPORTS)/stitch_timing.txt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_NETLIST)
