# ----------------------------------------------------------------------------
# settings.tcl   Layout settings by stage
# ----------------------------------------------------------------------------

set design_top    perak_dprx
set thread_count  8

set repo_dir      [file normalize [file join [file dirname [info script]] ..]]
set flow_dir      $repo_dir/flow
set build_dir     $repo_dir/build/layout

set netlist_file   $repo_dir/build/synth/perak_dprx.v
set sdc_file       $repo_dir/constraints/func.sdc
set shift_sdc_file $repo_dir/constraints/shift.sdc

# Another build folder can be given through the environment.
if {[info exists ::env(LAYOUT_DIR)]} { set build_dir [file normalize $::env(LAYOUT_DIR)] }

# ============================================================================
# Kit
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master   sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef      $sram_dir/lef/$sram_master.lef
set sram_lib      $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib
set slow_lib      $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib      $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_script     $platform_dir/setRC.tcl

set site_name     unithd
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1

# and2_0 is left out because its nitride poly cut lies at its cell edge and
# broke the npc.2 spacing against the cell beside it (nine markers at
# sign-off, each at an and2_0 edge).
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}

# ============================================================================
# Floorplan
# ============================================================================

# Standard cells of the scan-inserted netlist plus the eight SRAMs, over the
# core area.
set core_utilization  0.45
set die_aspect        1.6
set utilization_tolerance 0.01

# The outline that 45% of the frozen netlist gave, 1.6:1, which joined the
# limits at RTL freeze (die area 7,128,600 um2). It is held, and the
# floorplan check keeps the utilization within the tolerance above.
set die_size          {3377.32 2110.72}

# Die edge to core edge, room for the pins' escape routes
set core_margin       20.0

# SRAM array: two columns by four rows against the east edge
set sram_halo         10.0

# The gap between the columns carries the west column's read pins, the east
# column's write pins and the output pipeline of stream 1. At 60 um the
# trial route overflowed by two thirds where it meets the read channel. On
# the full netlist 90 um still left 77 gcell edges over there, and at 120 um
# the gap routes.
set sram_column_gap   120.0

# The router reached the SRAM pins only with the top edge of each SRAM 0.8 um
# above a multiple of 6.9 um (15 met2 pitches) from the die origin. Each row
# is moved to the nearest such position.
set sram_top_grid     6.9
set sram_top_offset   0.8

# The SRAM power grid covers these orientations.
set sram_grid_orients {R0 MX}

# Row of each bank, counted from the south, and its orientation. Stream 1
# takes rows 1 and 2, stream 0 rows 3 and 4, so the read pins of each stream
# face one shared channel.
set sram_row_orient   {1 R0 2 MX 3 R0 4 MX}

# Shares of the height left beside the SRAMs, south to north. The read
# channels hold a bank mux and its 32-bit register, so they take the most.
# The middle channel serves the write pins of both streams.
set channel_names     {south read_1 middle read_0 north}
set channel_shares    {0.16 0.24 0.20 0.24 0.16}

# Logic assigned to each channel. Read channels are fenced for the bank mux
# and read register, named by their registers alone. A pattern on every name
# with bank or read in it also fenced the write registers (bank_write_*) and
# the reader's control, 257 cells a channel, whose nets then crossed to the
# write channels and overflowed the read channel mouths by 380%. Write
# channels stay open at their west mouth, where the write registers sit, and
# are blocked beyond it.
set channel_mouth     120.0
set channel_logic(read_0) {u_line_buffer_0.bank_read* u_line_buffer_0.data_bank* u_line_buffer_0.read_data*}
set channel_logic(read_1) {u_line_buffer_1.bank_read* u_line_buffer_1.data_bank* u_line_buffer_1.read_data*}
# Levels of gates behind those registers that join them, the bank mux
set channel_cone_levels 4

# Pins: met3 on the west and east edges, met2 on the north and south
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_corner_keepout   40.0

# Each pin group keeps this far from the ends of its stretch of edge, so
# that neighbouring groups stay apart.
set pin_group_inset      20.0

# South edge, as shares of the die width: APB under the south-west logic,
# the test port east of it, and the core clock group at the corner
set apb_pin_span         {0.10 0.42}
set test_pin_span        {0.43 0.52}
set corner_pin_span      300.0

# Taps within 14 um on alternate rows keep every cell within the kit's 15 um
# of a well tie.
set tap_distance         14.0

# ============================================================================
# Power grid
# ============================================================================

set power_net         VPWR
set ground_net        VGND

set rail_layer        met1
set rail_width        0.48

# Two straps of each net in every 54 um leaves 94% of met4 for signals.
set strap_v_layer     met4
set strap_v_width     1.6
set strap_v_pitch     54.28
set strap_v_offset    13.57

# met5 carries no signals, so its straps are wide and close.
set strap_h_layer     met5
set strap_h_width     3.2
set strap_h_pitch     40.8
set strap_h_offset    10.2

# ============================================================================
# Routing layers
# ============================================================================

set signal_layers     met1-met4
set clock_layers      met3-met4
set supply_top_layer  met5

# ============================================================================
# Scan
# ============================================================================

# Chains per domain, named by the clock mux that drives the domain
set scan_chains {
    core      13
    lane_a0   2
    lane_a1   2
    lane_b0   2
    lane_b1   2
    pclk      1
}
set scan_chain_limit  1000
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_port_buffer  sky130_fd_sc_hd__buf_4

# One scan_en buffer for each bin of this many microns on a side
set scan_enable_bin   150.0
set scan_enable_buffer sky130_fd_sc_hd__buf_8

# ============================================================================
# Placement
# ============================================================================

set place_density     0.50

# Detailed placement starts from the stitched netlist, or from a stage that
# a level adds after it.
set place_detail_start_stage scan_stitch
set place_seed        1

# Global-route adjustments that the placer also reads. Lower layers are held
# back more because rails and pin access take their first tracks.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# 5% on-chip variation, as at sign-off
set ocv_late          1.05
set ocv_early         0.95

# ============================================================================
# Clock trees
# ============================================================================

# The clock tree stage starts from the detailed placement, or from a stage
# that a level adds after it.
set cts_start_stage   place_detail

# The trial tree at placement and the built tree share these settings.
set clock_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_inverter    sky130_fd_sc_hd__clkinv_16
set clock_leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set sram_clock_buffer  sky130_fd_sc_hd__clkbuf_8

# core_clk taps, each at the centre of the sinks of its units. Every sink
# then hangs from the tap nearest to it.
set core_taps {
    elastic_a0   {u_elastic_a0.*}
    elastic_a1   {u_elastic_a1.*}
    elastic_b0   {u_elastic_b0.*}
    elastic_b1   {u_elastic_b1.*}
    unpack_a     {u_unpack_a.* u_deskew_a.*}
    unpack_b     {u_unpack_b.* u_deskew_b.*}
    apb          {u_apb_regs.*}
    channel_0    {u_line_buffer_0.*}
    channel_1    {u_line_buffer_1.*}
    output_0     {u_output_0.*}
    output_1     {u_output_1.*}
    pixel_loop   {u_pixel_clock_loop.*}
}

# Taps and clock gates are padded with one clock buffer for each 0.25 ns
# that their registers arrive ahead of the latest group's, for a few rounds.
# A pad takes 0.2 to 0.3 ns, and pads counted at 0.2 ns overshot the latest
# group.
set clock_pad_delay   0.25
set clock_pad_rounds  3

set core_insertion_limit  4.0
set core_skew_limit       0.7
set lane_insertion_limit  3.0
set lane_skew_limit       0.5

# In shift every domain's registers arrive within this of the mean of all
set scan_domain_limit     1.0

# The trunk's stations are inverters that drive only the pins of the next
# station and of branch buffers. An 800 um stage of clkbuf_16 stations
# drove the branch wires too, and took up to 1.0 ns at ss.
set core_trunk_stage     1200.0

# The trunk runs west along the mux's row before it climbs to the taps.
set core_trunk_rise_first 0

# A branch starts with a clkbuf_16 on a long wire, about 0.6 ns for a stage
# against 0.39 ns for an inverter station, so its length counts 1.5 times
# when a tap chooses its station.
set core_branch_weight   1.5

# Leaf clusters of up to 24 registers within 80 um. The builder's own
# clusters hung 8 to 10 registers on each leaf buffer, which then needed an
# extra level above.
set clock_cluster_options {-sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 80}

# With clusters of 24 the builder hung 20 to 24 registers on a clkbuf_8 and
# 9 to 14 on a clkbuf_4, and the routed clock pins reached 140 ps at tt,
# against 102 ps with its own clusters of 8 to 10. Each leaf buffer whose
# registers see more than this slew at ss on estimated wires is sized up a
# step. Leaf slews at ss were about 1.5 times those at tt, and routed ones
# 0.85 to 0.98 times the estimate, so 0.18 ns stands for about 115 ps at tt
# once routed.
set clock_leaf_slew      0.18
set clock_leaf_rounds    2

# A unit with more sinks than this gets several taps, and no tap takes more,
# because the tree below a tap of 1,300 sinks took 1.7 ns at ss against
# 1.0 ns for 180. After the line buffer change the APB tap took 489 sinks,
# and as the latest group it set core_clk at 4.103 ns. With 400 the same
# placement gave 3.834 ns and 350 gave 3.796 ns with more skew.
set core_tap_sink_limit  400

# scan_clk runs from its port to each clock mux, padded with small buffers
# until every domain arrives within a pad of the latest. The pad delay is
# taken a little over a clkbuf_4's at ss, so that the rounds close in from
# below and never overshoot.
set scan_stage_length    1000.0
set scan_pad_buffer      sky130_fd_sc_hd__clkbuf_4
set scan_pad_delay       0.25
set scan_pad_rounds      4

# An SRAM clock pin further than this from its nearest register is fed a
# level higher in the tree.
set sram_clock_far_reach 10000.0

# Buffer placed at every SRAM output pin
set sram_output_buffer   sky130_fd_sc_hd__buf_4

# ============================================================================
# Timing repair
# ============================================================================

set setup_margin         0.0
set hold_margin          0.10

# Slew and load repair keeps this share of each limit in hand, in percent,
# for the fill and the final extraction.
set slew_margin          10
set cap_margin           10

# The ECO aims past zero on extracted wires, because sign-off extracts
# again with its own tool.
set eco_setup_margin     0.25
set eco_hold_margin      0.05

# ============================================================================
# Routing
# ============================================================================

# Global-route adjustments of the routing stages, below the trial's. With
# 0.40 and 0.30 on met1 and met2 the full netlist left 13 gcell edges over,
# each with free tracks. These left one, and the router closed on them in a
# minute. Pin access takes tracks on met1 and met2 only, so met3 and met4
# keep none back. With 0.10 and 0.05 there, two edges stayed a track over,
# both on a met4 strap column, whose stacked vias take met2 and met3 tracks.
# With the SRAM clock buffers, the strap column at the west mouth of the
# read channel's gap was still a track over at 0.20 on met2. With the
# inverter trunk and the gates ahead of the taps, the same column was a track
# over at 0.15 and at 0.10, where fourteen nets from the channel turn south
# to the stream 1 write registers. It closed at 0.05.
set route_layer_adjustments {met1 0.35 met2 0.05 met3 0.0 met4 0.0}

# Global routing starts from the clock tree stage, or from a stage that a
# level adds after it.
set route_global_start_stage cts

# Rounds that remove overflow in the last global route
set route_congestion_rounds 150

# Extraction rules of the slow and fast corners, as at sign-off
set rc_rules_max         $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min         $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Gate area given to every SRAM input for the antenna rules, in um2
set sram_gate_area       0.06
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_margin       30

set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

# ============================================================================
# Other levels
# ============================================================================

# A level with its own floorplan names a file that overrides these settings.
if {[info exists ::env(LAYOUT_SETTINGS)]} { source [file normalize $::env(LAYOUT_SETTINGS)] }
