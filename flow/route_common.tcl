# ----------------------------------------------------------------------------
# route_common.tcl   Modes, corners and reports after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Modes and corners
# ============================================================================

# Both modes are timed at ss with maximum RC and at ff with minimum RC. The
# first set_mode takes over the default mode and drops its constraints, so
# the SDC is read afresh, after the tree, with its port budgets counted
# from the mean clock arrival.
proc load_scenes {} {
    global fast_lib slow_lib sram_lib build_dir sdc_file shift_sdc_file
    read_liberty $fast_lib
    set slow_name [file rootname [file tail $slow_lib]]
    set fast_name [file rootname [file tail $fast_lib]]
    set sram_name "[file rootname [file tail $sram_lib]]_lib"

    set ::clock_tree_built 1
    foreach {mode file} [list func $sdc_file shift $shift_sdc_file] {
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
        foreach mode {func shift} {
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
    set header [format "%-9s %-14s %9s %10s %6s %9s %10s %6s" \
        scene group setup_ns setup_tns fails hold_ns hold_tns fails]
    puts $report_file $header
    foreach mode {func shift} {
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
                puts $report_file [format "%-9s %-14s %9.3f %10.3f %6d %9.3f %10.3f %6d" \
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
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    set status [catch {uplevel 1 $body} result]
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports {scan_en scan_mode}]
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
    foreach mode {func shift} {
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

    set faults [concat [check_macros] [check_supplies]]
    foreach fault [lrange $faults 0 19] { puts "fault: $fault" }
    if {[llength $faults] > 0} {
        stage_failed "$stage has [llength $faults] macro or supply faults"
    }
    puts "stage $stage: constraints, macros and supplies checked"
}
