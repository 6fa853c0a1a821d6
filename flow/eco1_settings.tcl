# ----------------------------------------------------------------------------
# eco1_settings.tcl   Settings of the symbol error counter ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Start and patch
# ============================================================================

# The routed database of release 1.0, and the netlist patch written from the
# synthesized netlists of both RTL versions
set eco_start_db   $repo_dir/build/layout/final.odb
set eco_patch_file $build_dir/patch.tcl
if {[info exists ::env(ECO_START)]} { set eco_start_db [file normalize $::env(ECO_START)] }
if {[info exists ::env(ECO_PATCH)]} { set eco_patch_file [file normalize $::env(ECO_PATCH)] }

# ============================================================================
# Placement of new cells
# ============================================================================

# A new cell starts at the mean place of the cells that it connects to, its
# loads counting twice, and the means are taken again this many times before
# legalization.
set eco_place_rounds  40
set eco_load_weight   2.0

# Nets with more pins than this (clock, reset and scan enable trees) do not
# pull new cells.
set eco_place_fanout  32

# Target density of the global placement that spreads the new cells among
# the locked start cells, that of release 1.0's placement
set eco_place_density 0.70

# ============================================================================
# Clock gate drive
# ============================================================================

# Clock gate and register clock pins are held to 150 ps at tt. The stage
# sizes against estimated wires, on which sign-off's extraction read a leaf
# of new flops 3 ps slower (152 ps for 149), so it aims 15 ps lower.
set eco_gate_slew_limit  0.150
set eco_clock_slew_target 0.135

# ============================================================================
# Repair and route
# ============================================================================

set eco1_setup_margin 0.05
set eco1_hold_margin  0.05
