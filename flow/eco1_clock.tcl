# ----------------------------------------------------------------------------
# eco1_clock.tcl   Clock gate and late sink drivers of the ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source [file join [file dirname [info script]] clock_gate_drive.tcl]

load_kit
read_db $build_dir/eco1_netlist.odb
source $rc_script

# Gate pin slew is judged at tt and insertion at ss, on the tree's own
# delays without the constraints' derates.
set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $typical_lib
set sram_name "[file rootname [file tail $sram_lib]]_lib"
set ::clock_tree_built 1
set_mode func
define_scene func_ss -mode func -liberty [list [file rootname [file tail $slow_lib]] $sram_name]
define_scene func_tt -mode func -liberty [list [file rootname [file tail $typical_lib]] $sram_name]
read_mode_constraints func $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

set block [ord::get_db_block]

# ============================================================================
# Sizing
# ============================================================================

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

set pins_before  [net_pins]
set cells_before [cell_states]

# Register clock pins are held to the same limit, since the new flops add
# load and wire to the leaves that they join.
set resized [size_clock_drivers -slew_scene func_tt -insertion_scene func_ss \
    -slew_limit $eco_clock_slew_target -insertion_limit $core_insertion_limit -clone 1 -registers 1]

# A leaf whose buffer is already at its largest size and still leaves a
# register clock pin over the aim gets a copy of that buffer, fed from the
# same net, which takes the new flops of the leaf. The first whole run found
# such a leaf: a buf_16 whose 12 start flops the ECO had joined with 17 new
# ones, at 151 ps on sign-off's parasitics.
set new_flops [dict create]
set cells_file [open $build_dir/eco1_cells.rpt]
foreach line [split [read $cells_file] "\n"] {
    if {[lindex $line 0] ne "added"} { continue }
    set inst [$block findInst [lindex $line 1]]
    if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} { dict set new_flops [$inst getName] 1 }
}
close $cells_file

estimate_parasitics -placement
set full_leaves [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} { continue }
    if {[scene_slew $pin func_tt] <= $eco_clock_slew_target} { continue }
    lassign [split [get_full_name $pin] /] inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    set driver [pin_driver [$inst findITerm $mterm_name]]
    if {$driver eq "NULL" || [llength [larger_sizes [[$driver getMaster] getName]]] > 0} { continue }
    dict set full_leaves [$driver getName] $driver
}

dict for {driver_name driver} $full_leaves {
    set leaf_net "NULL"
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_net [$iterm getNet] }
    }
    set moved_sinks {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $new_flops [[$iterm getInst] getName]]} { lappend moved_sinks $iterm }
    }
    if {[llength $moved_sinks] == 0} {
        puts "eco clock: $driver_name is at its largest size and drives no new flop"
        continue
    }
    set name clock_leaf_[string map {. _ [ _ ] {} \\ {}} $driver_name]
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    foreach output [$clone getITerms] {
        if {[$output isOutputSignal]} { $output connect $net }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $moved_sinks {
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $moved_sinks]}] [expr {$sum_y / [llength $moved_sinks]}]
    $clone setPlacementStatus PLACED
    dict set resized $name [list "" [[$driver getMaster] getName] [list added 0.0 [list $driver_name]]]
    puts "eco clock: $name added beside $driver_name for [llength $moved_sinks] new flops"
}

set moved [place_resized_cells $resized]

estimate_parasitics -placement
lassign [clock_figures [clock_gate_pins] [clock_sink_pins core_clk] func_tt func_ss core_clk] \
    gate_slew register_slew mean latest skew
puts [format "eco clock: estimated wires, gate pin slew %.3f ns at tt, core_clk mean %.3f, latest %.3f, skew %.3f ns at ss" \
    $gate_slew $mean $latest $skew]

# ============================================================================
# Save
# ============================================================================

set touched [dict create]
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
set nets_file [open $build_dir/eco1_clock_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file

set cells_file [open $build_dir/eco1_clock_cells.rpt w]
dict for {name entry} $resized {
    lassign $entry old new
    puts $cells_file [format "%-8s %-60s %-26s %s" [expr {$old eq "" ? "added" : "resized"}] $name $old $new]
}
dict for {name entry} $moved {
    puts $cells_file [format "%-8s %-60s %s" moved $name $entry]
}
close $cells_file
puts "eco clock: [dict size $resized] drivers resized or added, [dict size $moved] cells moved, [dict size $touched] nets touched"

save_stage eco1_clock
