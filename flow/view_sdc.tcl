# ----------------------------------------------------------------------------
# view_sdc.tcl   Self-contained constraints of one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The views take seconds, and leave the other cores to the layout runs.
set_thread_count 4

set mode $::env(VIEW_MODE)
if {$mode eq "shift"} {
    set sdc_file $shift_sdc_file
} elseif {$mode ne "func"} {
    stage_failed "no view mode $mode"
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up in the timer. Sign-off's own ss parasitics
# are read first, so that the lookup sees the routed tree as sign-off does.
# The register is chosen at ss and is written as a reference pin, whose own
# latency the timer then takes at each corner.
set spef_file $::env(VIEW_SPEF)
if {![file isfile $spef_file]} { stage_failed "no sign-off parasitics $spef_file" }

load_kit $slow_lib
read_db $build_dir/final.odb
source $rc_script
read_spef $spef_file

# Every wire that the file names must reach all of its loads. A file of
# another layout still reads, with only warnings.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    stage_failed "$spef_file does not fit $build_dir/final.odb: [join [split [string trim $annotation] \n] " "]"
}
set ::clock_tree_built 1
read_constraints
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ============================================================================
# Written constraints
# ============================================================================

set view_sdc $view_dir/perak_dprx_$mode.sdc
write_sdc -digits 6 $view_sdc

set source_file [open $view_sdc r]
set text [read $source_file]
close $source_file

# Nothing may be left that needs a file or procedure of the build machine.
foreach pattern {{^\s*source\s.*$} {^.*(at_mean_arrival|mean_clock_arrival|clock_arrival::).*$}} {
    if {[regexp -line $pattern $text line]} {
        stage_failed "$view_sdc still depends on the build machine: $line"
    }
}
puts "views: $mode constraints written to $view_sdc"
