# ----------------------------------------------------------------------------
# views.tcl   Hand-off timing model and abstract of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session. With both loaded, the fast model took the slow
# corner's clock-to-output and would hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
switch $corner {
    ss      { set cell_lib $slow_lib }
    ff      { set cell_lib $fast_lib }
    default { stage_failed "no view corner $corner" }
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

load_kit $cell_lib
read_db $build_dir/final.odb
source $rc_script
read_spef $build_dir/final_$corner.spef

# The model is written from the functional constraints without their
# driving cells. The clock ports' driving cell would otherwise be counted
# into every arc, and the chip level adds its own.
set source_file [open $sdc_file r]
set text [read $source_file]
close $source_file
set driving_cells [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$driving_cells == 0} {
    stage_failed "no set_driving_cell line found in $sdc_file"
}
set view_sdc $build_dir/views_func_model_$corner.sdc
set copy_file [open $view_sdc w]
puts -nonewline $copy_file $text
close $copy_file
set sdc_file $view_sdc
set ::clock_tree_built 1
read_constraints
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name perak_dprx_$corner $view_dir/perak_dprx_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

# The abstract does not depend on the corner and is written at ss alone.
# The writer obstructs every layer in use, met5 too, which would cover the
# supply pins that the chip level joins there. met5 carries only those
# straps, so its obstruction is taken out.
if {$corner eq "ss"} {
    set lef_file $view_dir/perak_dprx.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set source_file [open $lef_file r]
    set text [read $source_file]
    close $source_file
    set obs_start [string first "\n  OBS\n" $text]
    if {$obs_start < 0} { stage_failed "$lef_file has no obstruction" }
    set head [string range $text 0 $obs_start]
    set tail [string range $text [expr {$obs_start + 1}] end]
    set removed [regsub {\n    LAYER met5 ;\n(\s+RECT [^\n]*\n)+} $tail "\n" tail]
    if {$removed != 1} { stage_failed "no met5 obstruction found in $lef_file" }
    set copy_file [open $lef_file w]
    puts -nonewline $copy_file $head$tail
    close $copy_file
}
puts "views: $corner written to $view_dir"
