# ----------------------------------------------------------------------------
# eco2_finish.tcl   Checks and hand-off files of the release 2.1 layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

# The layout is read from its DEF, in which the changed nets carry their new
# wiring and every other net its released wiring.
load_kit
read_def $build_dir/eco2_routed.def
source $rc_script
load_scenes
connect_supplies

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
set antenna_count [check_antennas -report_file $build_dir/final_antenna.rpt]

drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report

check_timed_stage finish

# ============================================================================
# Hand-off files
# ============================================================================

write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $build_dir/final.v

extract_rc_corners final
write_stage_report final [list router_violations $violations antenna_violations $antenna_count]

if {$violations > 0 || $antenna_count > 0} {
    stage_failed "$violations rule markers and $antenna_count antenna violations remain"
}
