# ----------------------------------------------------------------------------
# route_global.tcl   Global route, repair and antenna diodes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

load_timed_stage $route_global_start_stage
protect_sram_inputs

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Lower layers are held back more, since rails and pin access take their
# first tracks. The placer never saw these.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Route
# ============================================================================

set congestion_file $build_dir/route_global_congestion.rpt

# The router writes this report only when it leaves overflow, so an old one
# must not stay behind.
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

# ============================================================================
# Repair on routed estimates
# ============================================================================

estimate_parasitics -global_routing
set cells_before_repair [instance_names]
global_route -start_incremental
with_scan_enable_free {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists capture_sdc_file]} {
    for {set round 1} {$round <= 3 && [pad_gray_buses [gray_margin $hold_margin]] > 0} {incr round} {
        estimate_parasitics -global_routing
    }
}
repair_timing -hold -hold_margin $hold_margin
global_connect
join_new_cells_to_fences $cells_before_repair
detailed_placement
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================

# Diodes first, then an incremental route for the cells they moved
set cells_before_repair [instance_names]
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
join_new_cells_to_fences $cells_before_repair
detailed_placement
global_route -end_incremental
check_placement -verbose

# A full route over the final placement, with a fixed number of rounds,
# gives the guides that the router takes and the overflow counted below.
# The incremental routes above only patch the nets that repair touched.
global_route -allow_congestion -congestion_iterations $route_congestion_rounds \
    -congestion_report_file $congestion_file

set antenna_count [check_antennas -report_file $build_dir/route_global_antenna.rpt]

# ============================================================================
# Reports
# ============================================================================

# Each marker in the congestion report is one gcell edge over capacity.
proc overflow_count {file} {
    if {![file exists $file]} { return 0 }
    set report [open $file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}
set overflow [overflow_count $congestion_file]

estimate_parasitics -global_routing
write_stage_report route_global [list overflow_gcell_edges $overflow antenna_violations $antenna_count]

check_timed_stage route_global
save_stage route_global 1

# The database is kept for a look at the congestion, but the router must
# not start on it.
if {$overflow > 0} {
    stage_failed "global route leaves $overflow gcell edges over capacity"
}
