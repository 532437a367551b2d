# the endpoints that each timing exception of one mode covers, for OpenSTA's sta, run from the project's root.
# An exception covers an endpoint when a setup or hold path to it matches the exception's -from, -through and
# -to; a false path is lifted while its paths are found. A case analysis names no path and so covers none, and its
# row gives the endpoints that its constant takes out of timing instead
set mode $::env(EXCEPTION_MODE)
set output $::env(EXCEPTION_OUT)

foreach library $::env(EXCEPTION_LIBS) { read_liberty $library }
read_verilog $::env(EXCEPTION_NETLIST)
link_design $::env(EXCEPTION_TOP)
read_spef $::env(EXCEPTION_SPEF)

namespace eval ::exceptions {
  variable found {}
  variable script [file normalize [info script]]
  variable commands {
    set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_clock_groups create_clock create_generated_clock
  }
}

# file and line of the constraint being read, skipping the frames of this script
proc ::exceptions::where {} {
  variable script
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    set type [dict get $frame type]
    if {$type eq "source" && [file normalize [dict get $frame file]] ne $script} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
    if {$type eq "proc" && [string match *include_file [lindex [dict get $frame cmd] 0]]} {
      return [list [info script] $::sta::include_line]
    }
  }
  return [list unknown 0]
}

foreach command $::exceptions::commands {
  rename $command ::exceptions::original_$command
  proc $command {args} "
    lappend ::exceptions::found \[list $command \$args \[::exceptions::where\]\]
    eval \[linsert \$args 0 ::exceptions::original_$command\]
  "
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

foreach command $::exceptions::commands {
  rename $command {}
  rename ::exceptions::original_$command $command
}

proc ::exceptions::object_names {objects} {
  lmap object $objects {
    if {[string match *_p_Pin $object] || [string match *_p_Instance $object]} {
      get_full_name $object
    } else {
      get_name $object
    }
  }
}

proc ::exceptions::object_kind {objects} {
  set kinds [lsort -unique [lmap object $objects { string tolower [lindex [split $object _] end] }]]
  return [join $kinds ,]
}

proc ::exceptions::describe {objects} {
  set names [object_names $objects]
  set kind [object_kind $objects]
  if {[llength $names] > 3} { return "[llength $names] ${kind}s" }
  return "$kind [join $names {, }]"
}

# first line of the comment block nearest above a line, passing over the code between them
proc ::exceptions::reason {file line} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[string match #* $text]} {
      set block [linsert $block 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $block] || $text eq ""} {
      break
    }
  }
  return [lindex $block 0]
}

proc ::exceptions::clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return unclocked }
  return [get_name $clock]
}

# a path within one clock or between clocks of one period and phase is a path inside one clock, whose exception
# needs a proof; sorted so that it wins over the others
proc ::exceptions::grounds {launch capture} {
  if {$launch eq "NULL"} { return "1 asynchronous input" }
  if {[$launch period] == [$capture period] && [$launch waveform] eq [$capture waveform]} { return "3 inside one clock" }
  return "2 asynchronous clocks"
}

# setup-timed endpoints of the mode, by name
proc ::exceptions::timed {} {
  sta::worst_slack_cmd max
  set names {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] ne "INF"} { lappend names [get_full_name $pin] }
  }
  return $names
}

proc ::exceptions::row {fields} {
  variable stream
  puts $stream [join [lmap field $fields { string map {\t " " \n " "} $field }] \t]
}

set endpoint_count [sta::endpoint_count]
set timed [::exceptions::timed]
set ::exceptions::stream [open $output w]
::exceptions::row [list summary $mode endpoints $endpoint_count timed [llength $timed]]

set details [open [file rootname $output].endpoints w]
set covered_union {}
set failed 0
foreach record $::exceptions::found {
  lassign $record command arguments location
  lassign $location file line
  set file_name [file tail $file]
  set reason [::exceptions::reason $file $line]
  set kind $command
  set target ""
  set covered ""
  set removed ""
  set timed_without ""
  set clocks ""
  set grounds ""
  switch $command {
    set_case_analysis {
      lassign $arguments value objects
      set kind "case analysis $value"
      set target [::exceptions::describe $objects]
      set before [sta::endpoint_count]
      unset_case_analysis $objects
      set without [::exceptions::timed]
      set after [sta::endpoint_count]
      set_case_analysis $value $objects
      set restored [::exceptions::timed]
      if {[llength $restored] != [llength $timed]} { error "case analysis on $target did not restore the timed endpoints" }
      set covered 0
      set removed [expr {$after - $before}]
      set grounds "constant"
      set timed_without [expr {[llength $without] - [llength $timed]}]
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set match {}
      set flags {}
      set parts {}
      set value ""
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -glob -- $word {
          -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
            set objects [lindex $arguments [incr index]]
            lappend match $word $objects
            lappend parts "[string map {_ " "} [string range $word 1 end]] [::exceptions::describe $objects]"
          }
          -setup - -hold - -rise - -fall - -start - -end { lappend flags $word }
          -ignore_clock_latency - -reset_path {}
          -comment { incr index }
          default { set value $word }
        }
      }
      set kind [string map {set_ "" _ " "} $command]
      if {$value ne ""} { append kind " $value" }
      if {[llength $flags]} { append kind " [join [lmap flag $flags { string range $flag 1 end }] { }]" }
      set target [join $parts " "]
      if {$command eq "set_false_path"} {
        eval [linsert [concat $flags $match] 0 unset_path_exceptions]
      }
      set names {}
      set pairs {}
      set grounds {}
      foreach delay {max min} {
        foreach end [find_timing_paths {*}$match -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
          set name [get_full_name [[$end path] pin]]
          lappend names $name
          set launch [get_property $end startpoint_clock]
          set capture [get_property $end endpoint_clock]
          dict set pairs "[::exceptions::clock_name $launch] to [::exceptions::clock_name $capture]" $name 1
          lappend grounds [::exceptions::grounds $launch $capture]
        }
      }
      if {$command eq "set_false_path"} {
        eval [linsert $arguments 0 set_false_path]
      }
      set names [lsort -unique $names]
      set grounds [string range [lindex [lsort -unique $grounds] end] 2 end]
      set covered [llength $names]
      set clocks [join [lmap pair [lsort [dict keys $pairs]] { format "%s (%d)" $pair [dict size [dict get $pairs $pair]] }] ", "]
      foreach name $names { puts $details "$mode\t$file_name\t$line\t$name" }
      lappend covered_union {*}$names
    }
    create_clock - create_generated_clock {
      set sources [lindex $arguments end]
      if {[::exceptions::object_kind $sources] ne "pin"} continue
      set target [::exceptions::describe $sources]
      puts "exception_table: $file_name line $line: a clock on inner pins can't be counted"
      set failed 1
    }
    default {
      puts "exception_table: $file_name line $line: $command can't be counted"
      set failed 1
    }
  }
  ::exceptions::row [list exception $mode $file_name $line $kind $target $covered $removed $timed_without $clocks $grounds $reason]
}
close $details
::exceptions::row [list distinct $mode [llength [lsort -unique $covered_union]]]
close $::exceptions::stream
if {$failed} { exit 1 }
puts "exception_table: $mode, [llength $::exceptions::found] constraints read, [llength $timed] timed endpoints"
