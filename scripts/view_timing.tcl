# ----------------------------------------------------------------------------
# view_timing.tcl   Slack of the hand-off views in a fresh timer
# ----------------------------------------------------------------------------

set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set report   $::env(VIEW_REPORT)

# ============================================================================
# Views and kit
# ============================================================================

# Only the views and the kit's own Liberty are read, as a chip-level session
# would read them.
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(VIEW_SRAM_LIB)
read_verilog $view_dir/perak_dprx.v
link_design perak_dprx

# Another extraction, such as the layout's own, can be given in place of the
# views' to tell extraction from constraints.
set spef_file $view_dir/perak_dprx_$corner.spef
if {[info exists ::env(VIEW_SPEF)]} { set spef_file $::env(VIEW_SPEF) }
read_spef $spef_file

# An SDC line that matches nothing is only a warning, so the messages are
# kept and searched.
sta::redirect_string_begin
set read_failed [catch {read_sdc $view_dir/perak_dprx_$mode.sdc} read_error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_failed} {
    puts "VIEW TIMING FAILED: $read_error"
    exit 1
}
if {[regexp -line {^.*(Warning|Error).*$} $messages problem]} {
    puts "VIEW TIMING FAILED: the constraints did not read cleanly: $problem"
    exit 1
}

# ============================================================================
# Worst slack by check
# ============================================================================

set out [open $report w]
puts $out "views $mode $corner"

foreach side {max min} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set role [string map {" " _} [$end check_role]]
        set slack [$end slack]
        if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
            dict set worst $role $slack
        }
    }
    dict for {role slack} $worst {
        puts $out [format "worst %s %s %.6f" $side $role [expr {$slack * 1e9}]]
    }
}

# ============================================================================
# Port paths
# ============================================================================

# Every port path as the flat timer sees it: the port, the other end, the
# check and the times, in ns from the launching edge at the clock port.
foreach side {max min} {
    foreach {kind ports} [list output [all_outputs] input [all_inputs]] {
        set option [expr {$kind eq "output" ? "-to" : "-from"}]
        foreach port $ports {
            set name [get_full_name $port]
            foreach end [find_timing_paths -path_delay $side $option $port -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} { continue }
                set path [$end path]
                set port_arrival [sta::vertex_worst_arrival_path [lindex [[sta::get_port_pin $port] vertices] 0] $side]
                puts $out [format "port %s %s %s %s %s %.6f %.6f %.6f %.6f" $side $kind $name \
                    [get_full_name [$end pin]] [string map {" " _} [$end check_role]] \
                    [expr {[$end data_arrival_time] * 1e9}] [expr {[$end data_required_time] * 1e9}] \
                    [expr {[$port_arrival arrival] * 1e9}] [expr {[$end slack] * 1e9}]]
            }
        }
    }
}

close $out
puts "VIEW TIMING DONE: $report"
