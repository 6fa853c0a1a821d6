# ----------------------------------------------------------------------------
# eco1_route.tcl   Repair and incremental route of the ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

load_timed_stage eco1_clock
protect_sram_inputs

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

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

# Nets that the patch and the clock stage changed
set touched [dict create]
foreach file [list $build_dir/eco1_netlist_nets.txt $build_dir/eco1_clock_nets.txt] {
    set handle [open $file]
    foreach name [split [read $handle] "\n"] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set touched $name 1 }
    }
    close $handle
}

# ============================================================================
# Repair
# ============================================================================

# Start cells may not be resized or moved by the repair, which buffers their
# nets instead. The new cells are free.
set start_file [open $build_dir/eco1_cells.rpt]
set new_names [dict create]
foreach line [split [read $start_file] "\n"] {
    if {[lindex $line 0] eq "added"} { dict set new_names [lindex $line 1] 1 }
}
close $start_file
set clock_file [open $build_dir/eco1_clock_cells.rpt]
foreach line [split [read $clock_file] "\n"] {
    if {[lindex $line 0] eq "added"} { dict set new_names [lindex $line 1] 1 }
}
close $clock_file

estimate_parasitics -placement
set pins_before  [net_pins]
set cells_before [cell_states]

global_route -start_incremental

# The nets that earlier stages changed are marked for the router by joining
# their driver again, since their change came before this session.
dict for {name value} $touched {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $kept
            break
        }
    }
}

set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $new_names [$inst getName]]} { continue }
    lappend held $inst
}
foreach inst $held {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# The repair moves no cell and leaves the clock trees alone. Without these
# options it moved four start cells (one off a sagging rail, three by a site
# beside new cells).
with_scan_enable_free {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $eco1_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $eco1_hold_margin -skip_cell_moves -skip_placing_again

foreach inst $held {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Legalization moves only the repair's new cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
join_new_cells_to_fences $cells_before
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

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
set repaired [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco route: repair added $repaired cells"

# ============================================================================
# Route
# ============================================================================

set destroyed 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco route: [dict size $touched] nets touched, $destroyed routed wires removed"

global_route -end_incremental
detailed_route -output_drc $build_dir/eco1_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

proc violation_count {file} {
    if {![file exists $file]} { return 0 }
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# Antennas are repaired with diodes and the router runs again, a few times.
set antenna_count [check_antennas -report_file $build_dir/eco1_route_antenna.rpt]
for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
    puts "eco route: round $round, $antenna_count antenna violations"
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
    }
    repair_antennas -iterations 5 -ratio_margin 30
    foreach inst $placed { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $placed { $inst setPlacementStatus PLACED }
    detailed_route -output_drc $build_dir/eco1_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -verbose 1
    set antenna_count [check_antennas -report_file $build_dir/eco1_route_antenna.rpt]
}
set violations [violation_count $build_dir/eco1_route_drc.rpt]

# No start cell may have moved in this stage.
set moved {}
dict for {name state} $cells_before {
    if {[dict exists $new_names $name]} { continue }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange $state 1 2] ne [$inst getLocation]} { lappend moved $name }
}
if {[llength $moved] > 0} {
    stage_failed "[llength $moved] cells moved in the repair and route: [lrange $moved 0 9]"
}

if {$violations > 0 || $antenna_count > 0} {
    write_def $build_dir/eco1_route_failed.def
    stage_failed "the router left $violations violations and $antenna_count antenna violations after the ECO"
}

# The finish stage of release 1.0 reads this stage as eco.
check_timed_stage eco1_route
save_stage eco 1

extract_rc_corners eco
write_stage_report eco [list \
    touched_nets       [dict size $touched] \
    repair_cells       $repaired \
    router_violations  $violations \
    antenna_violations $antenna_count]
