# ----------------------------------------------------------------------------
# clock_report.tcl   Clock insertion and skew at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set corner ss
if {[info exists ::env(CLOCK_CORNER)]} { set corner $::env(CLOCK_CORNER) }
set stage cts_trial
if {[info exists ::env(CLOCK_STAGE)]} { set stage $::env(CLOCK_STAGE) }

switch $corner {
    ss      { set cell_lib $slow_lib }
    ff      { set cell_lib $fast_lib }
    default { stage_failed "unknown corner $corner" }
}

# In shift every register takes scan_clk through its domain's clock mux.
set mode func
if {[info exists ::env(CLOCK_MODE)]} { set mode $::env(CLOCK_MODE) }
switch $mode {
    func    { }
    shift   { set sdc_file $shift_sdc_file }
    default { stage_failed "unknown mode $mode" }
}

load_kit $cell_lib
read_db $build_dir/$stage.odb
read_constraints
source $rc_script
set_propagated_clock [all_clocks]

# The targets are the tree's own latency and skew, so the OCV derates of the
# constraints are taken off.
unset_timing_derate
estimate_parasitics -placement

# ============================================================================
# Insertion and skew
# ============================================================================

set report_file [open $build_dir/clock_report_${stage}_${mode}_$corner.rpt w]
set misses 0

if {$mode eq "func"} {
    set limits [list core_clk $core_insertion_limit $core_skew_limit]
    foreach lane {a0 a1 b0 b1} {
        lappend limits lane_${lane}_clk $lane_insertion_limit $lane_skew_limit
    }

    set header [format "%-12s %6s %9s %9s %9s %9s %9s  %s" \
        clock sinks min_ns mean_ns max_ns skew_ns limits result]
    puts $report_file $header
    puts $header

    foreach {clock insertion_limit skew_limit} $limits {
        set latencies {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend latencies [get_property $pin arrival_max_rise]
        }
        if {[llength $latencies] == 0} {
            stage_failed "$clock reaches no registers"
        }
        set sorted [lsort -real $latencies]
        set earliest [lindex $sorted 0]
        set latest [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set skew [expr {$latest - $earliest}]
        set result pass
        if {$mean > $insertion_limit || $skew > $skew_limit} {
            set result miss
            incr misses
        }
        set line [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f %4.1f/%-4.1f  %s" $clock [llength $latencies] \
            $earliest $mean $latest $skew $insertion_limit $skew_limit $result]
        puts $report_file $line
        puts $line
    }
} else {
    # Registers of each domain, found from its clock mux forward through
    # repeaters and clock gates
    set block [ord::get_db_block]
    set header [format "%-12s %6s %9s %9s %9s %9s %9s  %s" \
        domain sinks min_ns mean_ns max_ns offset_ns limit result]
    puts $report_file $header
    puts $header
    set all {}
    foreach domain {core lane_a0 lane_a1 lane_b0 lane_b1 pclk} {
        set mux [$block findInst "u_clock_mux_${domain}.u_mux"]
        if {$mux eq "NULL"} { stage_failed "clock mux of $domain not found" }
        set pending [[[$mux findITerm X] getNet] getITerms]
        set latencies($domain) {}
        while {[llength $pending] > 0} {
            set iterm [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate)[a-z0-9]*_[0-9]+$|dlclkp} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending {*}[[$output getNet] getITerms]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set name [string map {\\ {}} "[$inst getName]/CLK"]
                set pin [get_pins [string map {[ \\[ ] \\]} $name]]
                lappend latencies($domain) [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $latencies($domain)] == 0} { stage_failed "scan_clk reaches no registers of $domain" }
        lappend all {*}$latencies($domain)
    }

    # A register that the walk missed would drop out of the figures unseen,
    # so every register clock pin of scan_clk must have been reached.
    set register_pins {}
    foreach pin [all_registers -clock scan_clk -clock_pins] {
        if {[string match */CLK [get_full_name $pin]]} { lappend register_pins $pin }
    }
    if {[llength $all] != [llength $register_pins]} {
        stage_failed "the walk from the clock muxes reached [llength $all] of [llength $register_pins] register clock pins of scan_clk"
    }
    set overall [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach domain {core lane_a0 lane_a1 lane_b0 lane_b1 pclk} {
        set sorted [lsort -real $latencies($domain)]
        set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
        set offset [expr {$mean - $overall}]
        set result pass
        if {abs($offset) > $scan_domain_limit} {
            set result miss
            incr misses
        }
        set line [format "%-12s %6d %9.3f %9.3f %9.3f %+9.3f %9.1f  %s" $domain [llength $sorted] \
            [lindex $sorted 0] $mean [lindex $sorted end] $offset $scan_domain_limit $result]
        puts $report_file $line
        puts $line
    }
    set sorted [lsort -real $all]
    set line [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f" scan_clk [llength $sorted] \
        [lindex $sorted 0] $overall [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    puts $report_file $line
    puts $line
}
close $report_file

if {$misses > 0} {
    puts "clock report: $misses items miss their targets in $mode at $corner"
    exit 1
}
