# ----------------------------------------------------------------------------
# rel3_settings.tcl   Settings of release 3.0 in the compact outline
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] compact_settings.tcl]

# Release 3.0's netlist, synthesized from its patched RTL
set netlist_file  $repo_dir/build/rel3/synth/perak_dprx.v

# ============================================================================
# Signal trees
# ============================================================================

# The gates that drive the reset tree roots are sized with the trees.
set tree_root_driver_sizing  1

# ============================================================================
# Clock drivers
# ============================================================================

# Lane A1's latest sinks sat behind entry gates and gated roots at their
# largest sizes, 0.09 ns over the lane limit. The ECO stage sizes the lane
# drivers ahead of the gates until every lane sink arrives by 2.95 ns at ss,
# 0.05 ns inside the limit for the difference of the extractions.
set lane_drive_through_gates    1
set lane_drive_insertion_target 2.95

# ============================================================================
# Timing repair
# ============================================================================

# Capture cycles are timed as a third mode. Hold repair there keeps each
# Gray pointer bus even, with the same delay cell on every bit.
set capture_sdc_file  $repo_dir/constraints/capture.sdc
set gray_pad_cell     sky130_fd_sc_hd__dlygate4sd3_1
