set design dne_top
set rtl_files {
    rtl/dne_clock_gate.sv
    rtl/dne_multiplier.sv
    rtl/dne_adder_tree.sv
    rtl/dne_accumulator.sv
    rtl/dne_requantize.sv
    rtl/dne_lane.sv
    rtl/dne_tile.sv
    rtl/dne_sram.sv
    rtl/dne_stream_in.sv
    rtl/dne_packet_decoder.sv
    rtl/dne_sequencer.sv
    rtl/dne_window_builder.sv
    rtl/dne_weight_broadcast.sv
    rtl/dne_output_collector.sv
    rtl/dne_spine_stage.sv
    rtl/dne_read_bus.sv
    rtl/dne_top.sv
}
set sdc_file flow/sdc/dne_top.sdc
set macros {fakeram7_256x256}

# hardened blocks, read from their own views
set blocks {dne_tile}
proc block_view {block kind {corner slow}} {
    if {$kind eq "lef"} {
        return build/$block/views/$block.lef
    }
    return build/$block/views/${block}_$corner.lib
}

# synthesis
set keep_modules {}
set synth_vts {LVT RVT}
set abc_period 943
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# floorplan
set core_margin 2.16
set tile_gap 4.32
set macro_halo 2.16
set sram_channel 20.0
set end_channel 10.0

# a multiple of the tile's own die step, so that every copy keeps the top's rows and tracks
set block_step {0.432 2.16}

# SRAM groups, each listed from the island outward
set west_srams {u_sram_l2_3 u_sram_l2_2 u_sram_l2_1 u_sram_l2_0 u_sram_in}
set east_srams {u_sram_wgt u_sram_l3_0 u_sram_l3_1 u_sram_l3_2}

# spine routing budget: SRAM buses on M4 and M6, M2 left to the cells
set spine_layers {M4 M6}
set track_usage 0.8

# pins, south to north along the spine, with clk at the middle of the west edge
set pin_layers {west {M4 M6} east {M4 M6}}
set pin_length 0.3
set pin_sides {
    west {scan_out scan_in test_mode scan_en rst_n s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata}
    east {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata}
}
set middle_pin clk

# power grid
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set mesh_layers {M8 M9}
# M9: vertical straps, which are also the supply pins
set mesh_width 1.6
set mesh_pitch 21.6
# M8: horizontal straps of 0.544 um, the widest that the kit's M6 takes. Each stack from the M5 straps or
# pins up to M8 leaves an M6 pad as tall as the M8 strap, and the deck allows M6 at most 0.64 um tall
# (M6.W.2): 1.6 um straps on M8 gave a marker at every stack. Three narrow straps of each net take the
# place of one of 1.6 um, at about the same copper and the same M6 and M7 under stacks. top_pdn.tcl fits
# the pitch to the tiles' rows, near this figure (see there).
set mesh_lower_width 0.544
set mesh_lower_pitch 7.2

# placement
set place_vts {LVT RVT SLVT}
set min_routing_layer M2
set max_routing_layer M7
# The global placer's target density, timing-driven only. At 0.60 it packed half of the top's own cell
# area into the west half of the island (66% cell area in x 240 to 360 um, y 80 to 160 um), and the
# detailed route of that placement stood at over 100,000 violations in its first pass; at 0.40 the first
# pass ended at 72,145. A routability-driven placement at 0.25 with a site of padding spread the cluster
# but took 8% more wire, the placer's own estimate found more than twice as many bins over full, and
# setup TNS after the clock tree was -8,357 ps against -353 ps (runs/top_backend.rst).
set place_density 0.40
# sites of padding on each side of the top's cells whenever they are legalized, global placement left as
# it is. Added against the 0.40 route's largest class, end-of-line keep-out on M2 (12,567) in the window
# builder's cluster; the first pass then ended at 73,034 against 72,145, but the clock tree stage's setup
# TNS went from -353 to -117 ps for 0.1% more wire (runs/top_backend.rst).
set place_padding 1
# Partial placement blockages for the global placer alone, each {x1 y1 x2 y2 percent} in um, where the
# percent is the share of the sites left to cells; they are removed before legalization. On c6ecacf's
# layout the island stood at 35 to 42% cell area in every 10 um bin after placement, but after the clock
# tree stage (1,401 latency delay buffers, hold buffers and the window builder's gated branches) at 64 to
# 77% in x 300 to 370 um, y 90 to 120 um, against 40 to 60% elsewhere, and 894 of the route's 980
# violations lay there (runs/top_fixed_port.rst). Half the sites there are kept free of the placed logic,
# so that what the clock tree stage adds has room.
set place_partial_blockages {{300 90 370 120 50}}

# clock tree
set clock_routing_layers M5-M7
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew_limit 60
set sram_clock_pin clk
set block_clock_pin clk
set clock_delay_buffer BUFx4_ASAP7_75t_L

# Wire capacitance of the parasitic estimates on the clock layers, as factors on the platform's values
# (read_constraints). On the snapshot of the ninth pass of 8c5f6c9's route, extracted by the sign-off
# command at SS, the clock nets with 3 to 10 fF of wire on the global route's estimate had 1.26 times that
# capacitance and those above 10 fF 1.36 times, the signal nets above 3 fF 1.09 and 1.14 times
# (scripts/wire_capacitance.tcl, runs/top_route_capacity.rst), and the clock arrivals grew by 59 ps on
# average and by 10 to 100 ps by register over the tree that was balanced on the estimate
# (runs/top_signoff.rst). With these factors the tree is balanced, and the timing repaired, on wire closer
# to the extracted.
set estimate_capacitance_scale {M4 1.3 M5 1.3 M6 1.3 M7 1.3}

# timing repair, in ps, as in the tile
set setup_margin 15
set hold_margin 8
set slew_margin 20

# routing
# The SRAMs and tiles already take M1 to M4 and M1 to M5 where they stand, so the upper layers keep
# most of their tracks for the spine buses.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05 M7 0.05}
# Over the SRAMs M6 is the only horizontal layer, and the global route's estimate of its tracks there
# counts the supply stacks to the mesh only where they stand. At the global route of 3354a5e, 1,025 nets
# crossed u_sram_l2_2 on M6 (1,148 after the repair) against about 1,120 free tracks, and M6 over the
# west group kept most of the detailed route's shorts, while M4 beside the SRAMs carried 62% of its tracks
# at the same cut (scripts/spine_cut.tcl). With 0.25 kept free there, 703 nets crossed on M6 and M4
# beside the SRAMs carried 72%, without overflow in 48 minutes; with 0.30 the router's sixteenth pass
# against overflow ran for over 50 minutes on one thread and was stopped (runs/top_route_capacity.rst).
set sram_route_adjustments {M6 0.25}
set congestion_iterations 30
set route_slack_floor 50
set route_threads 12
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# ECO on the routed top (top_eco.tcl), judged on the kit's extraction of the routed database, in ps: the
# setup slack that the Vt swaps aim at, in at most so many rounds; the hold slack at both corners that the
# Vt swaps and delay cells aim at, the delay cell, its rounds, and the setup slack that an endpoint must
# keep to get one; the buffer for nets over the slew limit, and up to how many loads it goes to the
# midpoint toward them (beyond, it takes the farther half of the loads); the repair rounds of the route
# after the edits (route_rounds.tcl).
set eco_setup_margin 5
set eco_setup_rounds 4
set eco_hold_margin 5
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_rounds 3
set eco_hold_setup_room 40
set eco_slew_buffer BUFx8_ASAP7_75t_SL
set eco_slew_few_loads 4
set eco_route_rounds {2}

# finish
set physical_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
