# ----------------------------------------------------------------------------
# tree_report.tcl   Depth, slew and arrival of reset and scan enable trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

foreach setting {tree_output_stage tree_prefix tree_depth_limit tree_slew_limit} {
    if {![info exists $setting]} {
        stage_failed "$setting is not set: give the tree settings through LAYOUT_SETTINGS"
    }
}

# Any level's database can be named, and routed wires can come from a SPEF
# file in place of the estimate.
set database $build_dir/$tree_output_stage.odb
if {[info exists ::env(TREE_DATABASE)] && $::env(TREE_DATABASE) ne ""} { set database [file normalize $::env(TREE_DATABASE)] }
set spef_file ""
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} { set spef_file [file normalize $::env(TREE_SPEF)] }

if {![file exists $database]} { stage_failed "no database at $database" }
load_kit $slow_lib
read_db $database
read_constraints
source $rc_script
if {$spef_file eq ""} {
    estimate_parasitics -placement
    set wires estimated
} else {
    if {![file exists $spef_file]} { stage_failed "no parasitics at $spef_file" }
    read_spef $spef_file
    set wires extracted
}

# Clocks stay ideal and the derates are taken off, so that arrivals count
# the tree alone from its source's clock edge. At set and reset pins only
# the rising edge, the release, is counted, because the falling edge also
# carries the assertion from the reset port. scan_en has no budget in the
# functional constraints, so it is timed from the port at zero.
unset_timing_derate
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay 0.0 -clock scan_clk [get_ports $scan_enable_port]

set block [ord::get_db_block]

# ============================================================================
# Netlist walks
# ============================================================================

proc is_repeater {master} {
    return [regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc driven_from_port {net port} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Loads beyond the repeaters, each with the repeaters passed on its way, and
# the repeaters themselves
proc tree_walk {root} {
    set loads {}
    set repeaters {}
    set pending [list $root 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net depth]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} {
                lappend loads [list $iterm $depth]
                continue
            }
            lappend repeaters $inst
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet] [expr {$depth + 1}]
            }
        }
    }
    return [list $loads $repeaters]
}

proc timing_pin {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# ============================================================================
# Trees
# ============================================================================

# Found as the tree stage finds them, so that a database from before the
# trees is read alike: the net of each synchronizer's last stage, or of a
# bypass gate behind it, that reaches set or reset pins, and the scan_en port.
set trees {}
foreach inst [$block getInsts] {
    if {![regexp {^u_reset_sync_([a-z0-9_]+)\.stage_2} [$inst getName] -> unit]} { continue }
    set stage_net [[$inst findITerm Q] getNet]
    set roots [list $stage_net]
    foreach load [lindex [tree_walk $stage_net] 0] {
        set gate [[lindex $load 0] getInst]
        if {[[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} { continue }
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driven_from_port [$iterm getNet] scan_mode]} {
                lappend roots [[output_iterm $gate] getNet]
                break
            }
        }
    }
    set count 0
    foreach root $roots {
        set reaches 0
        foreach load [lindex [tree_walk $root] 0] {
            if {[[[lindex $load 0] getMTerm] getName] in {RESET_B SET_B}} { incr reaches }
        }
        if {$reaches == 0} { continue }
        set name reset_$unit
        if {$count > 0} { append name _$count }
        lappend trees $name $root
        incr count
    }
}
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    stage_failed "port $scan_enable_port drives no net"
}
lappend trees scan_enable [$enable_port getNet]
if {[llength $trees] < 4} { stage_failed "only [expr {[llength $trees] / 2}] trees found" }

# ============================================================================
# Report
# ============================================================================

set stage [file rootname [file tail $database]]
set report_name tree_report_$stage
if {$wires eq "extracted"} { append report_name _spef }
set report_file [open $build_dir/$report_name.rpt w]
puts $report_file "$database, ss, $wires wires"
set header [format "%-20s %6s %6s %6s %6s %8s %9s %9s  %-6s %s" \
    tree sinks depth cells others slew_ns early_ns late_ns result worst_sink]
puts $report_file $header
puts $header

set misses 0
foreach {tree root} $trees {
    lassign [tree_walk $root] loads repeaters
    if {[llength $loads] == 0} { stage_failed "$tree reaches no pins" }
    set planned 0
    foreach inst $repeaters {
        if {[string match $tree_prefix* [$inst getName]]} { incr planned }
    }

    set depth 0
    set slew 0.0
    set early ""
    set late ""
    set worst_sink ""
    set untimed 0
    foreach load $loads {
        lassign $load iterm sink_depth
        set depth [expr {max($depth, $sink_depth)}]
        set pin [timing_pin $iterm]
        set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set worst_sink [get_full_name $pin]
        }
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            set pin_early [get_property $pin arrival_min_rise]
            set pin_late  [get_property $pin arrival_max_rise]
        } else {
            set pin_early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
            set pin_late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        }
        if {abs($pin_early) > 1e6 || abs($pin_late) > 1e6} {
            incr untimed
            continue
        }
        if {$early eq "" || $pin_early < $early} { set early $pin_early }
        if {$late eq "" || $pin_late > $late} { set late $pin_late }
    }
    if {$untimed > 0} { stage_failed "$tree has $untimed sinks that the timer gives no arrival" }

    set result pass
    if {$depth > $tree_depth_limit || $slew > $tree_slew_limit} {
        set result miss
        incr misses
    }
    set line [format "%-20s %6d %6d %6d %6d %8.3f %9.3f %9.3f  %-6s %s" $tree [llength $loads] $depth \
        $planned [expr {[llength $repeaters] - $planned}] $slew $early $late $result $worst_sink]
    puts $report_file $line
    puts $line
}
puts $report_file [format "\nlimits: depth %d repeaters, slew %.3f ns at ss" $tree_depth_limit $tree_slew_limit]
close $report_file

if {$misses > 0} {
    puts "tree report: $misses trees miss their limits"
    exit 1
}
puts "tree report: [expr {[llength $trees] / 2}] trees within their limits"
