# ----------------------------------------------------------------------------
# compact_settings.tcl   Settings of the compact outline
# ----------------------------------------------------------------------------

# Release 1.1's netlist, synthesized from the patched RTL
set netlist_file  $repo_dir/build/eco1/synth/perak_dprx.v

# ============================================================================
# Floorplan
# ============================================================================

# Four fifths of release 1's die area at most, 1.6:1. The cells and SRAMs
# fill about 57% of the core, so the utilization is held near that figure.
set die_size          {3020.16 1887.60}
set core_utilization  0.57
set utilization_tolerance 0.02

# Two rows of four SRAMs along the south and north core edges, with the
# logic in the band between them. Each row turns its read pins to the band,
# and its write pins to the channel at the core edge.
set sram_rows         2
set sram_columns      4

# Stream 0 takes the west half, stream 1 the east half. Bank b sits in the
# south row for b < 2, in the west column of its half for even b.
set sram_stream_columns {0 {0 1} 1 {2 3}}

# Orientation by row (south, north) and column. Columns 1 and 3 are mirrored
# so that each pair of columns turns its write side pins to one shared gap
# and its read address pins to the other.
set sram_orient {
    south {R0 MY R0 MY}
    north {MX R180 MX R180}
}

# Widths between SRAM edges, west to east: the west strip, the three gaps and
# the east strip, at about 1.6 wires a micron. The outer strips and the
# middle gap carry the write side pins of the banks beside them (48 each),
# the first and third gaps two banks' read address pins (14) and the APB
# (83) or test (47) pins, and the east strip also the corner pins (35) and
# the core clock trunk. The east strip takes what is left.
set sram_strip_widths {32.0 62.0 60.0 42.0 51.48}

# Edge channels between the core edge and each SRAM row, before the row is
# moved to the routing grid
set edge_channel      60.0

# Pin groups beside the gaps: APB and pix0 at gap 0, test and pix1 at gap 2
set apb_pin_gap       0
set test_pin_gap      2
set pixel_pin_gaps    {0 2}
set apb_pin_width     100.0
set test_pin_width    60.0
set pixel_pin_width   60.0
set corner_pin_span   80.0

# Soft blockages keep logic out of the gaps, strips and edge channels.
set sram_blockage     1

# The SRAM grid covers every orientation that the array uses.
set sram_grid_orients {R0 MX MY R180}

# ============================================================================
# Clock trees
# ============================================================================

# core_clk climbs the east strip to the band and runs west along it.
set core_trunk_rise_first 1

# After the tree, clock drivers are sized until every gate and register clock
# pin sees at most this at tt on estimated wires, 15 ps short of the target
# for the routed wires.
set clock_drive_slew_target 0.135
set route_global_start_stage clock_drive

# An SRAM's clock pin of the write port lies at its far side, in the edge
# channel or a strip, about 450 um from the nearest register. A clkbuf_8
# there gave the pin 0.735 ns of slew at ss and made it the latest sink.
set sram_clock_buffer  sky130_fd_sc_hd__clkbuf_16
set sram_clock_far_reach 250.0

# ============================================================================
# Reset and scan enable trees
# ============================================================================

source [file join [file dirname [info script]] signal_trees_settings.tcl]
set cts_start_stage   signal_trees

# ============================================================================
# Spare cells
# ============================================================================

source [file join [file dirname [info script]] spare_settings.tcl]
set place_detail_start_stage spare_cells

# ============================================================================
# Routing
# ============================================================================

# The read data buffers of each south bank stand in one row in front of its
# pins, and their wires turn along it. One gcell edge there stayed a track
# over at 0.35 on met1 (stream 1, bank 0, at 1,980 um by 552 um).
set route_layer_adjustments {met1 0.30 met2 0.05 met3 0.0 met4 0.0}
