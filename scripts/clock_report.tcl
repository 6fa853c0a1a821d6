# ----------------------------------------------------------------------------
# clock_report.tcl   Clock insertion, skew and clock pin slew at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set corner ss
if {[info exists ::env(CLOCK_CORNER)]} { set corner $::env(CLOCK_CORNER) }
set stage cts_trial
if {[info exists ::env(CLOCK_STAGE)]} { set stage $::env(CLOCK_STAGE) }

# The database can lie outside the layout folder, which then takes only the
# report and the kit's run-time copy.
set database $build_dir/$stage.odb
if {[info exists ::env(CLOCK_DATABASE)]} { set database [file normalize $::env(CLOCK_DATABASE)] }

# Extracted parasitics in place of the estimate, for a routed database
set spef_file ""
if {[info exists ::env(CLOCK_SPEF)]} { set spef_file [file normalize $::env(CLOCK_SPEF)] }

switch $corner {
    ss      { set cell_lib $slow_lib }
    ff      { set cell_lib $fast_lib }
    tt      { set cell_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib }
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

if {![file exists $database]} { stage_failed "no database at $database" }
load_kit $cell_lib
read_db $database
read_constraints
source $rc_script
set_propagated_clock [all_clocks]

# The targets are the tree's own latency and skew, so the OCV derates of the
# constraints are taken off.
unset_timing_derate

# Nets that the file lacks are timed with no wire at all, so a file from
# another layout would pass unseen. Every clock net with a load must carry
# wire capacitance once the file is read.
set wires estimated
if {$spef_file eq ""} {
    estimate_parasitics -placement
} else {
    if {![file exists $spef_file]} { stage_failed "no parasitics at $spef_file" }
    read_spef $spef_file
    set wires extracted
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} { continue }
        set timing_net [get_nets [string map {[ \\[ ] \\]} [string map {\\ {}} [$net getName]]]]
        if {[get_property $timing_net wire_capacitance] <= 0.0} { lappend bare [$net getName] }
    }
    if {[llength $bare] > 0} {
        stage_failed "[llength $bare] clock nets have no wire in [file tail $spef_file], first [lindex $bare 0]"
    }
}

# ============================================================================
# Insertion and skew
# ============================================================================

# The report is named by stage, mode, corner and the source of its wires.
set report_name clock_report_${stage}_${mode}_$corner
if {$wires eq "extracted"} { append report_name _spef }
set report_file [open $build_dir/$report_name.rpt w]
set misses 0
puts $report_file "$stage, $mode at $corner, $wires wires"
puts "clock report: $database, $mode at $corner, $wires wires"

if {$mode eq "func"} {
    set limits [list core_clk $core_insertion_limit $core_skew_limit]
    foreach lane {a0 a1 b0 b1} {
        lappend limits lane_${lane}_clk $lane_insertion_limit $lane_skew_limit
    }

    # The insertion limit holds for the latest sink, registers and SRAM
    # clock pins alike. The mean is shown beside it.
    set header [format "%-12s %6s %9s %9s %9s %9s %9s  %-6s %s" \
        clock sinks min_ns mean_ns max_ns skew_ns limits result latest_sink]
    puts $report_file $header
    puts $header

    foreach {clock insertion_limit skew_limit} $limits {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
        if {[llength $arrivals] == 0} {
            stage_failed "$clock reaches no registers"
        }
        set sorted [lsort -real -index 0 $arrivals]
        set earliest [lindex $sorted 0 0]
        lassign [lindex $sorted end] latest latest_sink
        set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / [llength $arrivals]}]
        set skew [expr {$latest - $earliest}]
        set result pass
        if {$latest > $insertion_limit || $skew > $skew_limit} {
            set result miss
            incr misses
        }
        set line [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f %4.1f/%-4.1f  %-6s %s" $clock [llength $arrivals] \
            $earliest $mean $latest $skew $insertion_limit $skew_limit $result $latest_sink]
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

# ============================================================================
# Clock pin slew
# ============================================================================

# Sign-off holds register clock pins to 150 ps at tt, and clock gates are
# held to the same. The limit is judged at tt alone, and the other corners
# show their slews without a result. SRAM clock pins are shown beside them.
set clock_pin_slew_limit 0.150

set pin_groups [dict create gate_clk {} register_clk {} sram_clk {}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        dict lappend pin_groups gate_clk [string map {\\ {}} "[$inst getName]/CLK"]
    }
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [get_property $pin instance] is_memory]} {
        dict lappend pin_groups sram_clk $name
    } else {
        dict lappend pin_groups register_clk $name
    }
}

puts $report_file ""
set header [format "%-12s %6s %9s %9s  %-6s %s" pins count slew_ns limit result worst_pin]
puts $report_file $header
puts $header
dict for {group names} $pin_groups {
    if {[llength $names] == 0} { stage_failed "no $group pins found" }
    set worst 0.0
    set worst_pin ""
    foreach name $names {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    set limit -
    set result -
    if {$corner eq "tt" && $group ne "sram_clk"} {
        set limit [format %.3f $clock_pin_slew_limit]
        set result pass
        if {$worst > $clock_pin_slew_limit} {
            set result miss
            incr misses
        }
    }
    set line [format "%-12s %6d %9.3f %9s  %-6s %s" $group [llength $names] $worst $limit $result $worst_pin]
    puts $report_file $line
    puts $line
}
close $report_file

if {$misses > 0} {
    puts "clock report: $misses items miss their targets in $mode at $corner"
    exit 1
}
