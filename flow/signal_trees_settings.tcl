# ----------------------------------------------------------------------------
# signal_trees_settings.tcl   Reset and scan enable tree settings
# ----------------------------------------------------------------------------

# ============================================================================
# Signal trees
# ============================================================================

# Stage read and stage written
set tree_input_stage     place_detail
set tree_output_stage    signal_trees

# Every cell and net of a tree is named from this prefix and the tree's name.
set tree_prefix          tree_

# Leaf clusters
set tree_leaf_sinks      24
set tree_leaf_diameter   200.0

# Bisections between buffer levels, so that each branch buffer drives four
set tree_level_splits    2

# Cells by level, and the steps that sizing takes
set tree_root_cell       sky130_fd_sc_hd__buf_16
set tree_branch_cell     sky130_fd_sc_hd__buf_8
set tree_leaf_cell       sky130_fd_sc_hd__buf_4
set tree_inverter_cell   sky130_fd_sc_hd__inv_8
set tree_cell_steps {
    sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__buf_16
}
set tree_inverter_steps {
    sky130_fd_sc_hd__inv_4
    sky130_fd_sc_hd__inv_8
    sky130_fd_sc_hd__inv_12
    sky130_fd_sc_hd__inv_16
}

# Each tree cell whose loads see more than the target slew at ss on
# estimated wires is sized up a step, for a few rounds. One that is already
# the largest cell and still over the split slew gets two buffers between
# itself and its loads.
set tree_slew_target     0.35
set tree_split_slew      0.50
set tree_sizing_rounds   6

# Longest reach from a tree cell to a load, in microns, beyond which the
# load gets a repeater. With 800 um of reach the repair after the tree
# flagged a core reset branch (a buf_16 into two leaves 700 um apart in the
# SRAM columns) at 0.70 of the supply, and with 700 um none. scan_en is not
# flagged, and it runs from a port on the die edge, so its stages are longer.
set tree_reset_stage     700.0
set tree_enable_stage    1000.0

# ============================================================================
# Tree report and crosstalk reading
# ============================================================================

# Repeaters from a tree's source to its farthest sink. scan_en (18,670
# sinks) takes five levels below its root, and the core reset (3,951) four
# below its inverter, and the repeaters on the longest runs add up to four.
# Two more are left in hand.
set tree_depth_limit     12

# Worst slew at a sink at ss
set tree_slew_limit      0.50

# Share of the supply by which a neighbour may move a reset, scan enable or
# clock net
set tree_crosstalk_limit 0.333
