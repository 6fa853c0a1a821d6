# ----------------------------------------------------------------------------
# clock_drive.tcl   Clock gate and late sink drivers after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] clock_gate_drive.tcl]

load_kit
read_db $build_dir/cts.odb
source $rc_script

# Pin slew is judged at tt and insertion at ss, on the tree's own delays
# without the constraints' derates.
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Sizing
# ============================================================================

# In the compact outline the tree stage left the lane B0 entry gates at
# 0.309 ns at tt, against the 0.150 ns that clock gate pins may see.
set resized [size_clock_drivers -slew_scene func_tt -insertion_scene func_ss \
    -slew_limit $clock_drive_slew_target -insertion_limit $core_insertion_limit -registers 1]
foreach lane {lane_a0_clk lane_a1_clk lane_b0_clk lane_b1_clk} {
    set resized [dict merge $resized [size_clock_drivers -slew_scene func_tt -insertion_scene func_ss \
        -clock $lane -slew_limit $clock_drive_slew_target -insertion_limit $lane_insertion_limit]]
}

# One clkbuf_16 leaf drives the ten entry gates of an elastic buffer over
# about 300 um, and sizing cannot help it. Each gate still over the target
# gets a copy of its leaf buffer of its own, fed from the same net.
estimate_parasitics -placement
set copies 0
foreach iterm [clock_gate_pins] {
    if {[scene_slew [iterm_pin $iterm] func_tt] <= $clock_drive_slew_target} { continue }
    set driver [pin_driver $iterm]
    if {$driver eq "NULL" || ![is_clock_repeater [$driver getMaster]]} { continue }
    set name clock_drive_[string map {. _ [ _ ] {} \\ {}} [[$iterm getInst] getName]]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    foreach output [$copy getITerms] {
        if {[$output isOutputSignal]} { $output connect $net }
    }
    $iterm disconnect
    $iterm connect $net
    set gate_box [[$iterm getInst] getBBox]
    $copy setLocation [$gate_box xMin] [$gate_box yMin]
    $copy setOrient [$driver getOrient]
    $copy setPlacementStatus PLACED
    dict set resized $name [list "" [[$driver getMaster] getName]]
    incr copies
}
puts "clock drive: $copies leaf copies for clock gates"
puts "clock drive: [dict size $resized] drivers resized or added"

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
lassign [clock_figures [clock_gate_pins] [clock_sink_pins core_clk] func_tt func_ss core_clk] \
    gate_slew register_slew mean latest skew
puts [format "clock drive: gate pin slew %.3f ns and register pin slew %.3f ns at tt, core_clk mean %.3f, latest %.3f, skew %.3f ns at ss" \
    $gate_slew $register_slew $mean $latest $skew]

check_stage clock_drive
save_stage clock_drive
