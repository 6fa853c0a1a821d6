# ----------------------------------------------------------------------------
# crosstalk_reading.tcl   Crosstalk warnings of laypnr's repairs, by net
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists tree_crosstalk_limit] || ![info exists tree_prefix]} {
    stage_failed "the tree settings are not given through LAYOUT_SETTINGS"
}

# laypnr's repairs (repair_design and repair_timing) count the nets ahead of
# set or reset pins, or into blocks, that switching neighbours could flip
# (RSZ-9970). Those left uncured end the call with RSZ-9971, which gives
# their number and names only the worst of them with its swing as a share
# of the supply. The others of that warning swing no further than the one
# named, so the figure bounds them all.
set logs {}
if {[info exists ::env(XTALK_LOGS)]} { set logs $::env(XTALK_LOGS) }
if {[llength $logs] == 0} { stage_failed "no logs given in XTALK_LOGS" }
set database ""
if {[info exists ::env(XTALK_DATABASE)]} { set database [file normalize $::env(XTALK_DATABASE)] }
if {$database eq "" || ![file exists $database]} { stage_failed "no database at '$database'" }
set report_path $build_dir/crosstalk_reading.rpt
if {[info exists ::env(XTALK_REPORT)] && $::env(XTALK_REPORT) ne ""} {
    set report_path [file normalize $::env(XTALK_REPORT)]
}

read_db $database
set block [ord::get_db_block]

# ============================================================================
# Warnings
# ============================================================================

set warnings {}
set counts {}
foreach log $logs {
    if {![file readable $log]} { stage_failed "log $log cannot be read" }
    set channel [open $log r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {RSZ-9970\] Found ([0-9]+) net} $line -> found]} {
            lappend counts [file tail $log] $number $found
        }
        if {[regexp {RSZ-9971\] Switching neighbours could flip ([0-9]+) net\(s\)[^:]*: (\S+) may move by ([0-9.]+) of the supply} \
                $line -> flagged net figure]} {
            lappend warnings [list [file tail $log] $number $flagged $net $figure]
        }
    }
    close $channel
}

# ============================================================================
# Nets
# ============================================================================

# Kind of a net, from the register and gate pins that it reaches forward
# through combinational cells. A net that the database lacks is taken for a
# reset, as the warning speaks of nets ahead of set or reset pins alone.
proc net_kind {net} {
    if {$net eq "NULL"} { return reset }
    if {[$net getSigType] eq "CLOCK"} { return clock }
    set kinds {}
    set pending [list $net]
    set visited [dict create [$net getName] 1]
    while {[llength $pending] > 0 && [dict size $visited] < 20000} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} { continue }
            if {[$master isSequential]} {
                switch -- [[$iterm getMTerm] getName] {
                    RESET_B - SET_B { lappend kinds reset }
                    SCE             { lappend kinds scan_enable }
                    CLK - GATE_N    { lappend kinds clock }
                }
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $visited [$next getName]]} { continue }
                dict set visited [$next getName] 1
                lappend pending $next
            }
        }
    }
    foreach kind {clock reset scan_enable} {
        if {$kind in $kinds} { return $kind }
    }
    return other
}

proc driver_name {net} {
    if {$net eq "NULL"} { return - }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return -
}

# ============================================================================
# Report
# ============================================================================

set report_file [open $report_path w]
puts $report_file "nets named by $database"
puts $report_file ""
set header [format "%-24s %6s %7s %-14s %-12s %7s  %-6s %s" log line flagged net kind figure result driver]
puts $report_file $header
puts $header

set misses 0
foreach warning $warnings {
    lassign $warning log number flagged name figure
    set net [$block findNet $name]
    set kind [net_kind $net]
    set result pass
    if {$kind ne "other" && $figure > $tree_crosstalk_limit} {
        set result miss
        incr misses
    }
    set driver [driver_name $net]
    if {$net eq "NULL"} { set driver "(not in the database)" }
    set line [format "%-24s %6d %7d %-14s %-12s %7.2f  %-6s %s" $log $number $flagged $name $kind $figure $result $driver]
    puts $report_file $line
    puts $line
}
if {[llength $warnings] == 0} {
    puts $report_file "no crosstalk warnings in [llength $logs] logs"
    puts "no crosstalk warnings in [llength $logs] logs"
}

puts $report_file ""
puts $report_file [format "%-24s %6s %7s" log line found]
foreach {log number found} $counts {
    puts $report_file [format "%-24s %6d %7d" $log $number $found]
}
puts $report_file [format "\nlimit: %.3f of the supply" $tree_crosstalk_limit]
close $report_file

if {$misses > 0} {
    puts "crosstalk reading: $misses warnings over [format %.3f $tree_crosstalk_limit] of the supply"
    exit 1
}
puts "crosstalk reading: [llength $warnings] warnings, none over [format %.3f $tree_crosstalk_limit] of the supply"
