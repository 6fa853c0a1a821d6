# ----------------------------------------------------------------------------
# views.tcl   Hand-off timing model and abstract of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The views take seconds, and leave the other cores to the layout runs.
set_thread_count 4

# One corner a session. With both loaded, the fast model took the slow
# corner's clock-to-output and would hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
switch $corner {
    ss      { set cell_lib $slow_lib }
    ff      { set cell_lib $fast_lib }
    default { stage_failed "no view corner $corner" }
}
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
file mkdir $work_dir

# The model is timed on the parasitics that sign-off extracted and judged,
# not on the layout's own extraction, which read 0.39 ns less setup slack
# at ss on the release 1.1 layout.
set spef_file $::env(VIEW_SPEF)
if {![file isfile $spef_file]} { stage_failed "no sign-off parasitics $spef_file" }

load_kit $cell_lib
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

# ============================================================================
# Model constraints
# ============================================================================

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
if {![regexp -line {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s*$} $text -> derate_early]
        || ![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$} $text -> derate_late]} {
    stage_failed "no design-wide derate found in $sdc_file"
}
set view_sdc $work_dir/model_func_$corner.sdc
set copy_file [open $view_sdc w]
puts -nonewline $copy_file $text
close $copy_file
set sdc_file $view_sdc
set ::clock_tree_built 1
read_constraints
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Tool settings of the model session, kept with the tools
set hook_file $::env(VIEW_MODEL_HOOK)
if {![file isfile $hook_file]} { stage_failed "no model hook $hook_file" }
source $hook_file

# ============================================================================
# Timing model
# ============================================================================

set raw_lib $work_dir/perak_dprx_${corner}_nominal.lib
write_timing_model -library_name perak_dprx_$corner $raw_lib

# The writer derates the check arcs but leaves the delay arcs nominal. The
# block's 5% OCV is therefore put on the delay tables here, as sign-off
# applies it, the late factor on late arcs and the latest clock tree path
# and the early factor on the rest. Each clock-to-output arc stands twice,
# with its early times in the group that has an sdf_cond.
set source_file [open $raw_lib r]
set lines [split [read $source_file] \n]
close $source_file
set scaled {}
set factor ""
set timing_type ""
set early 0
set counts [dict create late 0 early 0]
foreach line $lines {
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set timing_type ""
        set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        set timing_type $type
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
        switch $timing_type {
            rising_edge - falling_edge - combinational {
                set side [expr {$early ? "early" : "late"}]
            }
            max_clock_tree_path { set side late }
            min_clock_tree_path { set side early }
            default { stage_failed "delay table in a $timing_type group of $raw_lib" }
        }
        set factor [set derate_$side]
        dict incr counts $side
    } elseif {$factor ne "" && [regexp {\}} $line]} {
        set factor ""
    } elseif {$factor ne ""} {
        set line [regsub -all -- {-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?} $line {[format %.5f [expr {\0 * $factor}]]}]
        set line [subst -nobackslashes -novariables $line]
    }
    lappend scaled $line
}
if {[dict get $counts late] == 0 || [dict get $counts early] == 0} {
    stage_failed "no late or no early delay tables found in $raw_lib: $counts"
}
set lib_file $view_dir/perak_dprx_$corner.lib
set copy_file [open $lib_file w]
puts -nonewline $copy_file [join $scaled \n]
close $copy_file
puts "views: [dict get $counts late] late and [dict get $counts early] early delay tables derated\
      by $derate_late and $derate_early"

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
