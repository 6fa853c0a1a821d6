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
