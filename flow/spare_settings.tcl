# ----------------------------------------------------------------------------
# spare_settings.tcl   Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

# ============================================================================
# Spare cells
# ============================================================================

# Instances spare_<cluster>_<n> and spare_<cluster>_tie, tie net spare_<cluster>_low
set spare_prefix      spare

# Spares per placed standard cell, taps, fill and decap aside
set spare_share       0.01

# Largest distance from a logic cell to the centre of its nearest cluster, in um
set spare_reach       150.0

# Held back from the reach for the sampling of the logic area, a cluster's
# own spread and legalization. Grid points are then at most
# 150 - 25 = 125 um from any point of their tile, which gives a pitch of at
# most sqrt(2) * 125 = 176.8 um.
set spare_allowance   25.0

# ============================================================================
# Mix
# ============================================================================

# Cells that the release 1.1 patch added, by function. Of its 224 flops,
# 160 had a reset and 64 had none.
set spare_patch_cells {
    gate          626
    inverter       64
    buffer         12
    multiplexer     0
    flop          224
}

# Every cluster holds one cell at least of each function with this share of
# the patch or more. Buffers, 1.3% of the patch, come only with large
# clusters, and a gate with its other inputs tied can stand in for one.
set spare_minimum_share 0.05

# The patch's most used gates come first, and the clusters take them in
# turn. A flop with reset also serves as a plain one, with RESET_B tied
# high. The inverter and buffer are a size above the patch's most used,
# because a spare's wires can run 150 um to the logic that it joins.
set spare_masters {
    gate      {sky130_fd_sc_hd__a22o_1 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__nand2_1
               sky130_fd_sc_hd__a22oi_1 sky130_fd_sc_hd__a221oi_1 sky130_fd_sc_hd__o21ai_0
               sky130_fd_sc_hd__nor2_1}
    inverter  {sky130_fd_sc_hd__inv_2}
    buffer    {sky130_fd_sc_hd__buf_4}
    flop      {sky130_fd_sc_hd__dfrtp_1}
}
set spare_tie_master  sky130_fd_sc_hd__conb_1

# Spare flops join the core clock ahead of its gates
set spare_clock_source u_clock_mux_core.u_mux

# ============================================================================
# Placement
# ============================================================================

# Density bins of the global placement, in um
set spare_bin         20.0

# A cluster goes into a bin that is at least half free rows and whose
# placed cells, the cluster's included, fill at most this share of them.
set spare_bin_density 0.70

# A cluster fills a row segment this long, in um, before it starts the next
# row, over this many rows at most.
set spare_row_length  24.0
set spare_row_count   8
