# the pins over their slew limit at the slow corner on the maximum-RC extraction of a routed database, grouped by
# the net that feeds them, with the net's driver and its number of loads: the flow's own view of sign-off's
# electrical check. Writes SLEW_REPORTS/slew_pins.txt and SLEW_REPORTS/slew_nets.tsv
source flow/common.tcl

read_db $::env(SLEW_DB)
read_timing_views
set ::clock_tree_built 1
read_mode func
# sign-off's electrical check reads the scan enable's nets too, which its case analysis leaves untimed here
unset_case_analysis [get_ports $scan(enable)]
read_spef -corner slow $::env(SLEW_SPEF_MAX)
read_spef -corner fast $::env(SLEW_SPEF_MIN)

# the limit that sign-off's extraction reads as the constraints' own
set_max_transition [expr {0.5 / $final(signoff_slew_ratio)}] [current_design]

set pins_file [file join $::env(SLEW_REPORTS) slew_pins.txt]
report_check_types -max_slew -violators > $pins_file

set f [open $pins_file]
set text [read $f]
close $f
set nets {}
set count 0
foreach line [split $text "\n"] {
  if {![string match "*VIOLATED*" $line]} { continue }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    error "slew_nets: unparsed line of the slew report: $line"
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend nets $net $slew
  incr count
}

set block [ord::get_db_block]
set out [open [file join $::env(SLEW_REPORTS) slew_nets.tsv] w]
puts $out "net\tdriver\tmaster\tloads\tpins_over\tworst_slew_ns"
dict for {net slews} $nets {
  set dbnet [$block findNet $net]
  set driver "-"
  set master "-"
  set loads 0
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  puts $out "$net\t$driver\t$master\t$loads\t[llength $slews]\t[lindex [lsort -real -decreasing $slews] 0]"
}
close $out
puts "slew nets: $count pins over [format %.3f [expr {0.5 / $final(signoff_slew_ratio)}]] ns at the slow corner, on [dict size $nets] nets"
