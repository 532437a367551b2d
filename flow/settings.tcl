set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# views
set views(tech_lef) $platform/lef/sky130_fd_sc_hd.tlef
set views(cell_lef) $platform/lef/sky130_fd_sc_hd_merged.lef
set views(macro_lef) $sram_dir/lef/$sram_master.lef
set views(tracks) $platform/make_tracks.tcl
set views(wire_rc) $platform/setRC.tcl
set views(sram_lib) $::env(FLOW_BUILD)/lib/${sram_master}_TT_1p8V_25C.lib
set views(slow) [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $views(sram_lib)]
set views(typical) [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $views(sram_lib)]
set views(fast) [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $views(sram_lib)]
# and2_0 has its nitride poly cut so near its edge that a decap or buffer beside it breaks npc.2 (run r04: 27 faults)
set views(dont_use) {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# synthesis
set synth(sdc) constraints/func.sdc
set synth(dont_use) [concat $views(dont_use) {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__*dlclkp*}]
set synth(clock_gate) sky130_fd_sc_hd__sdlclkp_*
set synth(effort) medium

# floorplan
set floorplan(utilization) 0.55
set floorplan(aspect) 4.0
set floorplan(core_margin) 10.0
set floorplan(site) unithd
set floorplan(south_band) 280.0
set floorplan(west_band) 50.0
set floorplan(merge_width) 1460.0
set floorplan(merge_block) 400.0
set floorplan(tagger_width) 400.0
set floorplan(merge_tree_width) 420.0
set floorplan(sram_gap) 60.0
set floorplan(sram_halo) 8.0
set floorplan(port_reach) 40.0
set floorplan(grid_step) 6.9
set floorplan(grid_offset) 0.8
set floorplan(fence_channel) 10.0
set floorplan(trunk_above_sram) 100.0
set floorplan(trunk_strip) 12.0
set floorplan(tag_strip_height) 100.0
set floorplan(tag_strip) 10.0
set floorplan(pin_layer_horizontal) met3
set floorplan(pin_layer_vertical) met2
set floorplan(west_pin_pitch) 4.0
set floorplan(column_pin_margin) 40.0
set floorplan(mouth_blockages) 1
set floorplan(mouth_depth) 60.0
set floorplan(tap_master) sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan(endcap_master) sky130_fd_sc_hd__decap_3
set floorplan(tap_distance) 14.0

# bands: paths below a channel that belong to its south fence, paths that follow their connections, and units
# of the top; the rest of a channel goes to its north fence. Buffers and inverters follow their connections
# whatever their names, because repair moves them along the wires it buffers
set floorplan(channel_south) {u_capture.* u_fifo.* u_mapping.* u_enable_sync.* u_deskew.write_pointer* u_deskew.last_*}
set floorplan(channel_free) {_*_ u_deskew._*_ u_deskew.u_sram.*}
set floorplan(merge_tree_cells) {u_merge.g_input* u_merge.g_level\[1\].*}
set floorplan(merge_cells) {u_merge.* u_reset.u_core_sync.* u_reset.u_tag_in_core.* u_reset.u_apb_in_core.*}
set floorplan(tagger_cells) {u_tagger_time.* u_reset.u_tag_sync.* u_reset.u_core_in_tag.*}
set floorplan(west_cells) {u_apb_bridge.* u_reset.u_apb_sync.* u_reset.u_core_in_apb.*}
set floorplan(followers) {*__buf_* *__inv_* *__clkbuf_* *__clkinv_* *__bufinv_* *__bufbuf_*}
set floorplan(merge_stop) 4
set floorplan(vote_fanout) 50

# power grid
set pdn(rail_width) 0.48
set pdn(vertical_layer) met4
set pdn(vertical_width) 1.6
set pdn(vertical_pitch) 27.6
set pdn(vertical_offset) 13.8
set pdn(horizontal_layer) met5
set pdn(horizontal_width) 1.6
set pdn(horizontal_pitch) 27.2
set pdn(sram_strap_width) 1.6
# length of each supply pin at a strap's ends, on the die's west and east edges
set pdn(pin_length) 10.0

# scan
set scan(clocks) {core_clk tag_clk apb_pclk}
set scan(enable) scan_en
set scan(chains) 10
set scan(chain_balance) 0.10
set scan(strip_width) 10.0
set scan(lockup) sky130_fd_sc_hd__dlxtn_1
# a lockup latch legalized further than this from its launching flop is moved back beside it (flow/stitch.tcl); 0
# leaves every latch where the legalizer put it, up to 163 um away (run r20). The flow's closure varies from trial
# to trial more than this setting explains: at 20, runs r21a to r21c left 36 nets over the slew limit after the
# routed repair and run r22b none; at 0, run r20 left none and run r22a 26, with -1.859 ns of final setup
set scan(lockup_reach) 20.0
set scan(first_stages) {*.stage1*}
# each chain begins and ends on flops of the port clock's tree
set scan(port_clock) core_clk

# placement
set place(density) 0.55
set place(routing_target) 0.85
set place(padding) 1
set place(mode) func
set place(repair_timing) 1

# clock tree: the core clock's feed and trunk are built by script, the tree builder makes only the leaf trees
# feed and trunk: the pin's cell, a feed stage at cts(feed_reach), and on each half a stage beside the merge gate
# and a line stage past the half's gates. The timer gives every copy of a stage the whole net's load when it
# computes the edge at the loads, so copies speed a stage up but leave its edge to the net's capacitance. The two
# feed nets carry 2.7 mm and the halves' stages' inputs, so those stages are single: each feed net then stays
# near 0.35 pF and a 0.40 ns edge at ss in the trunk budget (make trunk-budget), 0.44 ns as sign-off reads it,
# for 0.05 ns more delay than with pairs
set cts(feed_reach) 1420.0
set cts(feed_parallel) 2
set cts(root_parallel) 1
set cts(root_offset) 20.0
set cts(line_parallel) 3
set cts(line_offset) 60.0
set cts(buffer) sky130_fd_sc_hd__clkinv_16
set cts(tap_buffer) sky130_fd_sc_hd__clkbuf_4
set cts(tap_offset) 14.0
set cts(port_reach) 4.0
set cts(ndr_layers) met3:met4
# the feed and trunk drawn on straight met3 tracks over the gates' row, which the floorplan keeps free for their
# stages (flow/groute.tcl). Tracks are offsets from the row's foot in um, in it and the row above, clear by
# 0.36 um of the grid's met3 pads at the rails. A net takes the first track in this order that is free over its
# span, so that nets side by side stand a track apart: beside another trunk net a net has a third more capacitance.
# Stage pins take via stacks at the points given in a cell's own coordinates
set cts(corridor) 1
# wire per um of a drawn trunk net at maximum, nominal and minimum RC, its stubs and via stacks included, with the
# nets a track apart (trial t1: 0.175 to 0.215 fF/um at maximum RC), and a pin's via stack
set cts(budget_rc) {max 0.25 0.19 nom 0.19 0.17 min 0.148 0.15}
set cts(budget_stub_ohm) 15.0
set cts(corridor_tracks) {0.68 2.04 4.08 1.36 3.40 4.76}
set cts(stripe_clearance) 1.3
set cts(corridor_gap) 2.0
set cts(via_points) {clkinv_16/A {met1 1.84 1.19} clkinv_16/Y {li1 5.53 1.56} sdlclkp_4/CLK {met1 5.325 1.19} clkbuf_4/A {li1 0.6 1.04}}
# cells of the clock trees, through which the clock networks are traced from the ports
set cts(tree_cells) {*__clkbuf_* *__clkinv_* *__clkdlybuf* *__sdlclkp_*}
set cts(upper_layers) met3-met4
set cts(trunk_names) {core_clk clock_feed_* clock_trunk_* clock_level1_*}
# the leaf trees below the gates and taps: built by the clock stage's own script (flow/leaf_trees.tcl) or by the
# tree builder, whose trees the stage then corrects
set cts(leaf_builder) script
# the script's levels from the root down, with an even number of inverters, the same in every tree. A gate drives
# two clkinv_16 at most, and with three levels the channels' root drivers took 0.9 pF (run r14s2), so the
# trees take one level more than planned
set cts(leaf_levels) {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
# most load of each driver on placement parasitics, which gives about 0.25 ns edges at ss by the tables:
# clkinv_16 0.255 ns rising at 0.25 pF, clkbuf_16 0.251 ns at 0.15 pF. A gate or tap at 0.08 pF rises in 0.39 ns
set cts(leaf_load) {sky130_fd_sc_hd__clkinv_16 0.22 sky130_fd_sc_hd__clkbuf_16 0.15}
set cts(leaf_root_load) 0.08
set cts(leaf_wire_capacitance) 0.00021
set cts(leaf_pins) 32
set cts(leaf_cluster_span) 100.0
set cts(leaf_fence_least) 10
set cts(leaf_far_step) 500.0
set cts(leaf_root_offset) 10.0
# the tree builder's leaf trees use the strongest cells only, in clusters of at most 24 registers within 150 um, and registers
# of one leaf spread over more than the span are shared with a copy of their driver: with the smaller cells and
# clusters of 40, 10,695 clock pins were over 150 ps at typical (run r04)
set cts(leaf_buffers) {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
# the buffer that drives the far half of a tree net with one distant load
set cts(repeater) sky130_fd_sc_hd__clkbuf_16
set cts(leaf_span) 300.0
set cts(cluster_diameter) 150.0
set cts(max_skew) 0.3
# the leaf trees aim at sharper edges than the 0.5 ns limit: at 0.3 ns the core insertion fell from 6.26 to
# 5.69 ns and the skew from 1.18 to 0.83 ns (runs r07f and r07g); at 0.25 ns, with the trees' first cells beside
# their gates, the skew is 0.60 ns for 0.2 ns more insertion than at 0.3 (runs r07h and r07j, run record C03)
set cts(max_slew) 0.25
set cts(cluster_size) 24
# the most a tree cell drives on placement parasitics once the tree cells have moved; above it the cell is copied
# (flow/cts.tcl). At 0.35 pF one routed net of a tree reached 0.52 ns of slew at ss in sign-off, and at 0.30 pF
# one of five loads over 1.6 mm 0.516 ns (runs r12e and r12g): the estimate reads long nets low
set cts(max_net_cap) 0.25
set cts(hold_margin) 0.05
set cts(balance_passes) 6
# rounds of delay cells in front of early leaves (flow/common.tcl, balance_clock_leaves); 0 leaves them out. In
# a run r05 trial two rounds took the routed core skew from 0.96 to 0.80 ns for 990 cells and 0.4 ns more
# insertion. The script's trees end in leaves of equal depth, whose means spread 0.35 to 0.55 ns a tree once
# routed (run record C06), so they are evened out to the latest
set cts(leaf_balance_passes) 2
set cts(balance_tolerance) 0.08
# the tagger tree's leaves on the global routes are brought within this of its latest leaf; sign-off's extraction
# reads the tagger clock about 5% later than the flow's (run r22), so the aim stays under the 0.5 ns limit by more
set cts(tag_skew_aim) 0.35
set cts(delay_cells) {sky130_fd_sc_hd__clkdlybuf4s50_1 0.78 sky130_fd_sc_hd__clkdlybuf4s25_1 0.45 sky130_fd_sc_hd__clkdlybuf4s18_1 0.33 sky130_fd_sc_hd__clkbuf_2 0.16}
# delay cells in front of early leaf drivers, whose clkinv_16 inputs take 0.04 pF: the _1 cells' edges there are 0.6 ns
set cts(leaf_delay_cells) {sky130_fd_sc_hd__clkdlybuf4s25_2 0.45 sky130_fd_sc_hd__clkdlybuf4s18_2 0.33 sky130_fd_sc_hd__clkbuf_2 0.16}

# global route
set groute(signal_layers) met1-met4
set groute(clock_layers) met3-met4
set groute(adjustment) {met1 0.45 met2 0.2 met3 0.1 met4 0.05}
set groute(diode) sky130_fd_sc_hd__diode_2
set groute(antenna_margin) 30
set groute(slew_margin) 20
set groute(cap_margin) 20
# setup slack kept in hand on the global routes, whose estimate the routes then move by a few ps (run r14g:
# -0.006 ns after a repair to zero)
set groute(setup_margin) 0.02

# detailed route and finish
set route(end_iteration) 64
# routed repair
# on one nominal rule file, run r05 read 0.000 ns of setup and +0.013 ns of hold here where sign-off read
# -0.069 ns and -0.332 ns (a tagger input); with the kit's rules by corner the flow reads slack within 0.05 ns of
# sign-off (run record C02), which these margins cover
set eco(setup_margin) 0.1
set eco(hold_margin) 0.02
# rounds of the last mend of nets over the slew limit by hand (flow/eco.tcl); a driver made stronger can put the
# net before it over the limit, which the next round takes
set eco(mend_passes) 3
# how far from where the mend puts a cell it may look for a free site (flow/eco.tcl); 0 leaves the cells to the
# legalizer, which took an xnor2 made larger 231 um away in run r21a
set eco(mend_reach) 50.0
# the tagger inputs are repaired for hold against this much less than their minimum input delay
set eco(tag_input_hold_margin) 0.45

set final(fillers) {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# sign-off's extraction reads an edge near the limit up to this factor above the flow's on the same layout: 1.106
# at a buffer input on release 1.1's layout (make correlation on run r18's folder, 0.426 against 0.471 ns) and 1.093
# on a tagger tree net in run r22 (0.470 against 0.5135 ns). The routed repair, its last report and the flow's
# slew checks hold edges to the constraints' 0.5 ns over it, 0.446 ns
set final(signoff_slew_ratio) 1.12
# each corner is extracted with the kit's rules for it, as sign-off does: maximum RC at ss, nominal at tt, minimum
# at ff; on the platform's one nominal rule file the flow read 0.000 ns of setup at ss where sign-off read
# -0.067 ns, and clock arrivals 4.7% early (run record C02)
set final(extraction_rules) [dict create \
  max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  nom $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set final(cut_resistance) {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
