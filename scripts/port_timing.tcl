source flow/common.tcl

set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_INPUT)
foreach lib $views($corner) { read_liberty $lib }
source $views(wire_rc)
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)

# the constraints that the corner's timing model was written from
read_sdc [file join $::env(FLOW_MODEL_SDC) func.sdc]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# a model arc is measured from an ideal clock edge at the port, without the clock uncertainty, which the top
# adds again. The resets' bound of one period is taken off, since the model times them as plain inputs of
# their clock
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[get_full_name [get_property $clock sources]] }
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
unset_path_exceptions -setup -from [get_ports {core_rst_n tag_rst_n apb_presetn}]
set_clock_uncertainty 0 [all_clocks]

set table [open $::env(FLOW_OUTPUT) w]
puts $table "port\tclock\tcheck\tedge\tvalue\tpath end"
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # inputs: setup from the worst late path to a register of the clock, hold from the worst early one
  foreach port $inputs {
    foreach {delay check} {max setup min hold} {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set at [get_full_name [get_property $end endpoint]]
          }
        }
        if {$worst eq ""} continue
        set value [expr {$check eq "setup" ? $period - $worst : -$worst}]
        puts $table [join [list [get_full_name $port] $name $check $edge [format %.5f $value] $at] \t]
        incr count
      }
    }
  }

  # outputs: clock to output, late and early
  foreach port $outputs {
    foreach {delay check} {max output_max min output_min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          puts $table [join [list [get_full_name $port] $name $check $edge [format %.5f [get_property $end arrival]] \
            [get_full_name [get_property $end startpoint]]] \t]
          incr count
        }
      }
    }
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
close $table
puts "port timing: $count values at $corner into $::env(FLOW_OUTPUT)"
