# ----------------------------------------------------------------------------
# rel3_settings.tcl   Settings of releases 3.0 and 3.1, compact outline
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] compact_settings.tcl]

# Release 3.0's netlist, synthesized from its patched RTL
set netlist_file  $repo_dir/build/rel3/synth/perak_dprx.v

# ============================================================================
# Signal trees
# ============================================================================

# The gates that drive the reset tree roots are sized with the trees.
set tree_root_driver_sizing  1

# The pclk core reset tree's inverter net runs about 620 um to two branch
# buffers. The repair found it open to 0.62 of the supply from its
# neighbours, against 0.333, at the ECO stage of release 3.0 and at the clock
# tree stage of release 3.1's second build, where it cannot be sized. The
# tree starts with the size that cleared it on release 3.0's routed database.
set tree_inverter_cells  {reset_core_pclk sky130_fd_sc_hd__inv_12}

# On the routed database the repair of the ECO stage found the pclk core
# reset tree's inverter net (inv_8, 621 um of wire to two branch buffers)
# open to 0.62 of the supply from its neighbours, against 0.333, and cannot
# mend a tree net. The ECO stage sizes such a net's tree driver up a step
# until the repair finds none left (inv_12 cleared it in a trial on the
# routed database of the second whole run).
set tree_crosstalk_sizing    1
set tree_crosstalk_hook      $repo_dir/tools/crosstalk_hook.tcl

# ============================================================================
# Clock drivers
# ============================================================================

# Lane A1's latest sinks sat 0.09 ns over the lane limit, behind a root
# buffer beside the pin whose only load was a second buffer 760 um away,
# and behind entry gates and gated roots at their largest sizes. The ECO
# stage takes out such lone buffers (0.353 ns off every lane A1 sink in a
# trial on estimated wires), then sizes the lane drivers ahead of the gates
# until every lane sink arrives by 2.95 ns at ss, 0.05 ns inside the limit
# for the difference of the extractions.
set lane_drive_through_gates    1
set lane_drive_insertion_target 2.95

# The write port clock pins of the south SRAMs are fed a level above their
# registers' leaf, and in release 3.1's second build the earliest came 0.722
# ns ahead of the latest core clock sink on sign-off's extraction at ss,
# against 0.7. The ECO stage pads an SRAM clock buffer whose pins arrive
# more than 0.65 ns ahead, 0.05 ns inside the limit for the difference of
# the extractions.
set sram_clock_skew_limit 0.65

# ============================================================================
# Port buffers
# ============================================================================

# Repair moved the first buffers of three APB data inputs 514 um inward, and
# the hand-off model of those ports then differed from flat timing by up to
# 27 ps against the record's 20 ps. The ECO stage buffers at its pin every
# APB input whose nearest load lies beyond the reach.
set port_buffer_ports  {apb_*}
set port_buffer_reach  50.0
set port_buffer_cell   sky130_fd_sc_hd__buf_4

# ============================================================================
# Timing repair
# ============================================================================

# Capture cycles are timed as a third mode. Hold repair there keeps each
# Gray pointer bus even, with the same delay cell on every bit.
set capture_sdc_file  $repo_dir/constraints/capture.sdc
set gray_pad_cell     sky130_fd_sc_hd__dlygate4sd3_1

# Stream B0's read pointer bus had 0.12 to 0.16 ns of capture hold at ff
# after the tree, just above the repair's 0.10 ns, and hold repair on
# routed estimates then buffered each of its bits with a different cell,
# bit 3 with a delay cell 0.7 ns slower than the rest (skew 1.014 ns against
# 1.0 on sign-off's extraction). Buses under this margin are padded whole
# first.
set gray_bus_hold_margin 0.25
