# ----------------------------------------------------------------------------
# place_detail.tcl   Design repair, legalization and placement reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $place_detail_start_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
set cells_before_repair [instance_names]
repair_design
global_connect
join_new_cells_to_fences $cells_before_repair

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

set report_file [open $build_dir/place_detail.rpt w]
puts $report_file [format "%-12s %10s %10s %8s" clock wns_ns tns_ns failing]
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set paths [find_timing_paths -path_group $clock -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_group $clock -path_delay max]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report_file [format "%-12s %10.3f %10.3f %8d" $clock $wns $tns [llength $paths]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $report_file [format "\nutilization %.4f (cells, taps and SRAMs over the core)" [expr {$used / $core_area}]]
close $report_file
puts [read [open $build_dir/place_detail.rpt]]

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3

check_stage place_detail
save_stage place_detail
write_def $build_dir/placed.def

# ============================================================================
# Congestion trial
# ============================================================================

# Adjustments are set here only, after the cells are legal, so that the
# placer never sees them.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its report only when it leaves overflow.
file delete -force $build_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt
