# ----------------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

load_timed_stage route_detail
protect_sram_inputs

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ============================================================================
# Slack on extracted wires
# ============================================================================

proc worst_slacks {} {
    set setup 1e30
    set hold 1e30
    foreach mode [timed_modes] {
        foreach corner {ss ff} {
            foreach {delay name} {max setup min hold} {
                set path [find_timing_paths -scene ${mode}_$corner -path_delay $delay -sort_by_slack]
                if {[llength $path] > 0} {
                    set $name [expr {min([set $name], [get_property [lindex $path 0] slack])}]
                }
            }
        }
    }
    return [list $setup $hold]
}

extract_rc_corners eco_before
lassign [worst_slacks] setup_before hold_before
set electrical_before 0
foreach {name count} [electrical_violations] { incr electrical_before $count }
puts [format "eco: before, worst setup %.3f ns, worst hold %.3f ns, %d slew, load or fanout violations" \
    $setup_before $hold_before $electrical_before]

# ============================================================================
# Repair
# ============================================================================

# Every net's pins and every cell's master and place are noted, so that the
# nets that the repair touches can be found and routed again.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# A level that sets lane_drive_through_gates takes out, on the routed
# database, the lane clock buffers that are the only load of the repeater
# above them, and then sizes the lane clock drivers ahead of the entry gates
# whose late sinks hang from gates and gated roots already at their largest
# size. Sized at the clock drive stage instead, they moved the global route
# enough to leave an edge over capacity elsewhere.
set lane_drive [expr {[info exists lane_drive_through_gates] && $lane_drive_through_gates}]

# The repair warns, at its end, of nets ahead of set or reset pins that
# switching neighbours could still flip, naming the worst. It cannot mend
# those of the signal trees, which are kept from it. A level that sets
# tree_crosstalk_sizing lets the repair run once more for each such tree
# net, with the tree cell that drives it a step larger, until none is left
# or the named net's driver has no larger size. Those checking runs are kept
# in logs of their own, and the last repair is the one in this stage's log,
# so that a warning left there is the one that counts.
proc size_tree_driver {net_name} {
    global tree_inverter_steps tree_cell_steps
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return "" }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set old [[$driver getMaster] getName]
    foreach steps [list $tree_inverter_steps $tree_cell_steps] {
        set step [lsearch -exact $steps $old]
        if {$step >= 0 && $step < [llength $steps] - 1} {
            set new [lindex $steps [expr {$step + 1}]]
            set keep [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster [[ord::get_db] findMaster $new]
            $driver setDoNotTouch $keep
            return [list [$driver getName] $old $new]
        }
    }
    return ""
}

proc repair_design_for_trees {slew_margin cap_margin} {
    global build_dir tree_crosstalk_sizing
    set rounds 0
    if {[info exists tree_crosstalk_sizing] && $tree_crosstalk_sizing} {
        global tree_crosstalk_hook
        source $tree_crosstalk_hook
        set rounds 6
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        utl::redirectStringBegin
        set status [catch {
            with_scan_enable_free {
                repair_design -slew_margin $slew_margin -cap_margin $cap_margin
            }
        } result]
        set text [utl::redirectStringEnd]
        set round_log $build_dir/eco_crosstalk_$round.log
        set channel [open $round_log w]
        puts -nonewline $channel $text
        close $channel
        if {$status} { stage_failed "repair in crosstalk round $round: $result" }
        set warning [crosstalk_warning $text]
        if {[llength $warning] == 0} {
            puts "eco: crosstalk round $round, no net left that neighbours could flip ($round_log)"
            break
        }
        lassign $warning count net figure
        set sized [size_tree_driver $net]
        if {[llength $sized] == 0} {
            puts "eco: crosstalk round $round, $net ($figure of the supply) has no tree driver to size ($round_log)"
            break
        }
        lassign $sized inst old new
        puts "eco: crosstalk round $round, $count net(s) flagged, $net at $figure of the supply:\
              $inst sized from $old to $new ($round_log)"
    }
    with_scan_enable_free {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
}

# A level that sets port_buffer_reach puts a buffer at the pin of every
# data input of the named ports whose nearest load lies farther away, with
# the port's loads behind it. The block's timing model of an input with a
# long wire before its first cell differs from flat timing by more than the
# record allows. Repair buffers among the loads are kept from later repair,
# so that mark is lifted while they are joined to the new net.
proc buffer_far_inputs {reach cell patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { stage_failed "no cell $cell for the port buffers" }
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { continue }
        set named 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set named 1 }
        }
        if {!$named} { continue }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0} { continue }

        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [$pin xCenter]
        set pin_y [$pin yCenter]
        set nearest 1e30
        foreach load $loads {
            set box [[$load getInst] getBBox]
            set nearest [expr {min($nearest, abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y))}]
        }
        if {$nearest <= $reach * $dbu} { continue }

        set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        foreach load $loads {
            set load_inst [$load getInst]
            set kept [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $load disconnect
            $load connect $output
            $load_inst setDoNotTouch $kept
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "eco: %s (%s) at the pin of %s, its nearest load %.1f um away" \
            $name $cell [$bterm getName] [expr {$nearest / double($dbu)}]]
        incr added
    }
    return $added
}

set port_buffering [info exists port_buffer_reach]

# A level that sets sram_clock_skew_limit pads the SRAM clock pins that
# arrive more than that ahead of the latest core clock sink at ss.
set sram_padding [info exists sram_clock_skew_limit]

set changed 0
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $electrical_before > 0
        || $lane_drive || $port_buffering || $sram_padding} {
    set pins_before  [net_pins]
    set cells_before [cell_states]

    if {$sram_padding} {
        source [file join [file dirname [info script]] clock_gate_drive.tcl]
        pad_early_sram_clocks core_clk func_ss $sram_clock_skew_limit
    }

    if {$port_buffering} {
        buffer_far_inputs $port_buffer_reach $port_buffer_cell $port_buffer_ports
    }

    if {$lane_drive} {
        source [file join [file dirname [info script]] clock_gate_drive.tcl]
        foreach lane {lane_a0_clk lane_a1_clk lane_b0_clk lane_b1_clk} {
            remove_lone_repeaters $lane
        }
        foreach lane {lane_a0_clk lane_a1_clk lane_b0_clk lane_b1_clk} {
            size_clock_drivers -slew_scene func_ff -insertion_scene func_ss -clock $lane \
                -slew_limit $clock_drive_slew_target -insertion_limit $lane_drive_insertion_target \
                -through_gates 1
        }
    }

    # Long routed nets, such as the SRAM outputs into the bank mux, can break
    # the slew and load limits that placement met, so limits come first.
    global_route -start_incremental
    repair_design_for_trees $slew_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    if {[info exists capture_sdc_file]} {
        pad_gray_buses $eco_hold_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    # Cells that the repair left alone are locked, so that legalization
    # moves only the new and resized ones.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" \
                && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    join_new_cells_to_fences $cells_before
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    dict for {name state} [cell_states] {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set changed [dict size $touched]
    puts "eco: $changed nets touched and unrouted"

    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -verbose 1
} else {
    puts "eco: timing and limits meet the ECO margins on extracted wires, nothing to change"
}

# ============================================================================
# Checks and reports
# ============================================================================

set antenna_count [check_antennas -report_file $build_dir/eco_antenna.rpt]
set violations 0
if {[file exists $build_dir/eco_drc.rpt] && $changed > 0} {
    set report [open $build_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}

# A patch that the router cannot close is not kept, and its layout is left
# for a look.
if {$violations > 0} {
    write_def $build_dir/eco_failed.def
    stage_failed "the router left $violations violations after the ECO"
}

check_timed_stage eco
save_stage eco 1

extract_rc_corners eco
lassign [worst_slacks] setup_after hold_after
write_stage_report eco [list \
    touched_nets       $changed \
    setup_before_ns    [format %.3f $setup_before] \
    hold_before_ns     [format %.3f $hold_before] \
    limits_before      $electrical_before \
    router_violations  $violations \
    antenna_violations $antenna_count]
