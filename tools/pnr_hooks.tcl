# steps that use options of the layout tool's own, called by name from the stage scripts

# slew, load and fanout, with the nets of ports under case analysis buffered too, and margins kept for the
# wires and diodes that routing adds
proc repair_slew_and_load {{slew_margin 0} {cap_margin 0}} {
  repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
}

# area is cheap here (55% at the floorplan), so repair may spend more of it on the period
proc favour_timing_over_area {} {
  set_opt_config -area_per_period 10
}

# global route on the tracks of the technology alone; the router otherwise packs upper layers closer than their
# tracks on a full die, which hides overflow that detailed routing must then meet
proc route_globally_on_tracks {args} {
  global_route -keep_to_tracks {*}$args
}

# timing repair on extracted parasitics of the routed design, rerouting what it changes. Six rounds: three had ended
# with six pins over the slew limit and -0.020 ns of setup, every round spent (run r12f), and runs r12g and r12i
# closed in their third and fourth rounds
proc repair_on_extracted {rules setup_margin hold_margin} {
  repair_routed_timing -rounds 6 -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin -hold_margin $hold_margin
}

# routing layers of single nets, which global and detailed routing and the repairs keep to
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# detailed route with some nets routed first, on their guides' layers, and giving way last
proc route_in_detail {first_nets args} {
  detailed_route -first_nets $first_nets {*}$args
}

# slew and load repair alone on extracted parasitics of the routed design, rerouting what it changes: setup is
# given a target far below any slack and hold is left as it stands
proc repair_limits_on_extracted {rules} {
  repair_routed_timing -rounds 2 -skip_hold -setup_margin -1.0 -extract_args [list -ext_model_file $rules]
}
