# ----------------------------------------------------------------------------
# route_common.tcl   Modes, corners and reports after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Modes and corners
# ============================================================================

# A level that sets capture_sdc_file also times the capture cycles, with
# scan_en low, as a third mode.
proc timed_modes {} {
    global capture_sdc_file
    if {[info exists capture_sdc_file]} { return {func shift capture} }
    return {func shift}
}

# Every mode is timed at ss with maximum RC and at ff with minimum RC. The
# first set_mode takes over the default mode and drops its constraints, so
# the SDC is read afresh, after the tree, with its port budgets counted
# from the mean clock arrival.
proc load_scenes {} {
    global fast_lib slow_lib sram_lib build_dir sdc_file shift_sdc_file capture_sdc_file
    read_liberty $fast_lib
    set slow_name [file rootname [file tail $slow_lib]]
    set fast_name [file rootname [file tail $fast_lib]]
    set sram_name "[file rootname [file tail $sram_lib]]_lib"

    set files [list func $sdc_file shift $shift_sdc_file]
    if {[info exists capture_sdc_file]} { lappend files capture $capture_sdc_file }

    set ::clock_tree_built 1
    foreach {mode file} $files {
        set_mode $mode
        define_scene ${mode}_ss -mode $mode -liberty [list $slow_name $sram_name]
        define_scene ${mode}_ff -mode $mode -liberty [list $fast_name $sram_name]
        read_mode_constraints $mode $file
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# As read_constraints, for one mode
proc read_mode_constraints {mode file} {
    sta::redirect_string_begin
    set read_failed [catch {read_sdc -mode $mode $file} read_error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$read_failed} {
        stage_failed "constraints of $mode could not be read: $read_error"
    }
    set unmatched [regexp -all -line {^.*not found.*$} $messages]
    if {$unmatched > 0} {
        stage_failed "$unmatched constraint objects of $mode match nothing in the netlist"
    }
}

# A stage after the tree: kit, database, both modes at both corners
proc load_timed_stage {stage} {
    global build_dir rc_script
    load_kit
    read_db $build_dir/$stage.odb
    source $rc_script
    load_scenes
}

# Routed wires are extracted twice, with the kit's maximum and minimum RC
# rules, and each file is read by the scenes of its corner. The SPEF files
# stay beside the stage for a look with other tools.
proc extract_rc_corners {stage} {
    global build_dir rc_rules_max rc_rules_min
    foreach {corner rules} [list ss $rc_rules_max ff $rc_rules_min] {
        extract_parasitics -ext_model_file $rules
        write_spef $build_dir/${stage}_$corner.spef
    }
    foreach corner {ss ff} {
        foreach mode [timed_modes] {
            read_spef -corner ${mode}_$corner $build_dir/${stage}_$corner.spef
        }
    }
}

# ============================================================================
# SRAM pin antennas
# ============================================================================

# The SRAM abstract states no gate area on its inputs, so the antenna check
# and repair would pass nets that break the rule in the GDS. Each input pin
# gets the gate area that the kit's cells carry at most.
proc protect_sram_inputs {} {
    global sram_master sram_gate_area
    set master [[ord::get_db] findMaster $sram_master]
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
        if {![$mterm hasDefaultAntennaModel]} {
            $mterm createDefaultAntennaModel
        }
        set model [$mterm getDefaultAntennaModel]
        if {[llength [$model getGateArea]] == 0} {
            $model addGateAreaEntry $sram_gate_area NULL
        }
        incr pins
    }
    puts "antenna: $pins SRAM input pins carry $sram_gate_area um2 of gate"
}

# ============================================================================
# Gray synchronizer pads
# ============================================================================

# In capture the first stage of each Gray synchronizer takes the pointer of
# another domain, both on scan_clk, and the write pointers missed hold there
# at ff. Hold repair pads single bits, which spread a bus past its 1.0 ns
# skew limit in the functional mode. Each bus whose worst bit misses the
# margin gets one more delay cell on every bit instead, and the pads and
# their nets are kept from repair.

# First-stage flops by the pointer register that feeds them
proc gray_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(u_elastic_[ab][01])[./]u_sync_(write|read)_gray[./]stage_1\\?\[(\d+)\\?\]} \
                [$inst getName] -> buffer pointer bit]} {
            dict lappend sinks $buffer.${pointer}_gray [list $bit $inst]
        }
    }
    return $sinks
}

proc iterm_pin {iterm} {
    sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The pads of one bit, from its D pin back, and the driver behind them
proc gray_pads {iterm} {
    set pads {}
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match gray_pad_* [[$driver getInst] getName]]} {
            return [list $pads $driver]
        }
        lappend pads [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}

# A level may set gray_bus_hold_margin above the repair's hold margin, so
# that a bus whose capture hold lies just above the repair's margin is padded
# whole before wires are routed. Hold repair on routed estimates had
# otherwise buffered every bit of such a bus with a cell of its own choice,
# one bit a level later than the rest.
proc gray_margin {margin} {
    global gray_bus_hold_margin
    if {[info exists gray_bus_hold_margin]} {
        return [expr {max($margin, $gray_bus_hold_margin)}]
    }
    return $margin
}

proc pad_gray_buses {margin} {
    global gray_pad_cell
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set padded 0
    set_mode capture
    dict for {pointer sinks} [gray_sinks] {
        set worst 1e30
        foreach sink $sinks {
            set pin [iterm_pin [[lindex $sink 1] findITerm D]]
            foreach scene {capture_ss capture_ff} {
                set path [lindex [find_timing_paths -to $pin -scene $scene -path_delay min] 0]
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
        if {$worst >= $margin} { continue }

        # A new pad goes ahead of the earlier ones, on the pointer's own net.
        # The tool refuses to buffer a dont_touch cell's input, so the first
        # pad is freed for the insertion.
        set name gray_pad_[string map {. _} $pointer]
        foreach sink $sinks {
            lassign $sink bit inst
            set head [$inst findITerm D]
            set first [lindex [gray_pads $head] 0 end]
            if {$first ne ""} {
                set head [$first findITerm A]
                unset_dont_touch [get_cells [$first getName]]
            }
            set box [$inst getBBox]
            set pad [insert_buffer -buffer_cell $gray_pad_cell -load_pins [iterm_pin $head] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name ${name}_$bit -net_name ${name}_$bit]
            if {$first ne ""} { set_dont_touch [get_cells [$first getName]] }
            set_dont_touch $pad
            set_dont_touch [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]]
        }
        puts [format "gray pads: %s, worst capture hold %.3f ns, one %s more on each of %d bits" \
            $pointer $worst $gray_pad_cell [llength $sinks]]
        incr padded
    }
    set_mode func
    return $padded
}

# Every bit of a bus must reach its pointer register through the same number
# of pads. A repair buffer between the pointer register and the pads is
# reported, and the Gray bus check judges the skew that it adds.
proc check_gray_pads {stage} {
    set faults {}
    set buses [gray_sinks]
    if {[dict size $buses] != 8} {
        lappend faults "[dict size $buses] Gray pointer buses found, expected 8"
    }
    dict for {pointer sinks} $buses {
        set counts {}
        foreach sink $sinks {
            lassign $sink bit inst
            lassign [gray_pads [$inst findITerm D]] pads driver
            if {$driver eq "NULL"} {
                lappend faults "$pointer\[$bit\] has no driver"
            } elseif {[string first "$pointer\[$bit\]" [string map {\\ {}} [[$driver getInst] getName]]] != 0} {
                puts "gray pads: $pointer\[$bit\] reaches its pads through [[$driver getInst] getName]"
            }
            lappend counts [llength $pads]
        }
        if {[llength [lsort -unique $counts]] > 1} {
            lappend faults "$pointer has [join $counts {, }] pads on its bits"
        }
        puts "gray pads: $pointer, [join $counts {, }] on its bits"
    }
    foreach fault $faults { puts "gray pads: $fault" }
    if {[llength $faults] > 0} {
        stage_failed "$stage has [llength $faults] faults on the Gray pointer buses"
    }
}

# ============================================================================
# Reports
# ============================================================================

# Worst and total slack of one clock's path group, or of every path, in one
# scene. Crossings and recovery checks have groups of their own and count
# under all.
proc group_slack {scene group delay} {
    set options [list -scene $scene -path_delay $delay]
    if {$group ne "all"} { lappend options -path_group $group }
    set worst [find_timing_paths {*}$options -sort_by_slack]
    if {[llength $worst] == 0} { return {} }
    set paths [find_timing_paths {*}$options -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list [get_property [lindex $worst 0] slack] $total [llength $paths]]
}

# One line for each clock, crossing group and scene, setup and hold. Lines
# after the table come from the stage, such as overflow or violations.
proc write_stage_report {stage {notes {}}} {
    global build_dir
    set report_file [open $build_dir/$stage.rpt w]
    set header [format "%-10s %-14s %9s %10s %6s %9s %10s %6s" \
        scene group setup_ns setup_tns fails hold_ns hold_tns fails]
    puts $report_file $header
    foreach mode [timed_modes] {
        set_mode $mode
        set groups [lmap clock [all_clocks] { get_name $clock }]
        lappend groups all
        foreach scene [list ${mode}_ss ${mode}_ff] {
            foreach group $groups {
                set setup [group_slack $scene $group max]
                set hold  [group_slack $scene $group min]
                if {$setup eq {} && $hold eq {}} { continue }
                if {$setup eq {}} { set setup {0 0 0} }
                if {$hold eq {}}  { set hold  {0 0 0} }
                puts $report_file [format "%-10s %-14s %9.3f %10.3f %6d %9.3f %10.3f %6d" \
                    $scene [string map {{ } _} $group] {*}$setup {*}$hold]
            }
        }
    }
    set_mode func

    puts $report_file ""
    puts $report_file [format "%-28s %s" cell_area_um2 [format %.0f [cell_area]]]
    foreach {name count} [electrical_violations] {
        puts $report_file [format "%-28s %s" $name $count]
    }
    foreach {name value} $notes {
        puts $report_file [format "%-28s %s" $name $value]
    }
    close $report_file

    set report_file [open $build_dir/$stage.rpt]
    puts [read $report_file]
    close $report_file
}

# Case analysis holds scan_en and scan_mode constant in both modes, and the
# timer then gives their nets no slew, while sign-off counts them. The scan
# enable tree reached 1.6 ns at ss behind such a net, and the scan_mode net
# to the lane clock muxes 1.37 ns. Design-rule repair and its counts run
# with both free.
proc with_scan_enable_free {body} {
    foreach mode [timed_modes] {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    set status [catch {uplevel 1 $body} result]
    foreach mode [timed_modes] {
        set_mode $mode
        set_case_analysis [dict get {func 0 shift 1 capture 1} $mode] [get_ports scan_mode]
        set_case_analysis [dict get {func 0 shift 1 capture 0} $mode] [get_ports scan_en]
    }
    set_mode func
    return -code $status $result
}

proc electrical_violations {} {
    with_scan_enable_free {
        set counts [list \
            max_slew_violations        [sta::max_slew_violation_count] \
            max_capacitance_violations [sta::max_capacitance_violation_count] \
            max_fanout_violations      [sta::max_fanout_violation_count]]
    }
    return $counts
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# ============================================================================
# Checks
# ============================================================================

# As check_stage, in both modes. Once input delays count from a reference
# pin, the timer lists an input port that drives nothing as an unconstrained
# endpoint, so such ports are left out. Any other endpoint stops the stage.
proc check_timed_stage {stage} {
    set block [ord::get_db_block]
    foreach mode [timed_modes] {
        set_mode $mode
        sta::redirect_string_begin
        check_setup -verbose -unconstrained_endpoints
        set report [sta::redirect_string_end]
        set open {}
        foreach line [split $report "\n"] {
            set name [string trim $line]
            if {![string match "  *" $line] || $name eq ""} { continue }
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
                    && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
                continue
            }
            lappend open $name
        }
        if {[llength $open] > 0} {
            puts -nonewline $report
            stage_failed "$stage has [llength $open] unconstrained endpoints in $mode"
        }
    }
    set_mode func

    if {"capture" in [timed_modes]} { check_gray_pads $stage }

    set faults [concat [check_macros] [check_supplies]]
    foreach fault [lrange $faults 0 19] { puts "fault: $fault" }
    if {[llength $faults] > 0} {
        stage_failed "$stage has [llength $faults] macro or supply faults"
    }
    puts "stage $stage: constraints, macros and supplies checked"
}
