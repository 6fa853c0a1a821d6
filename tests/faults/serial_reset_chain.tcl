# ----------------------------------------------------------------------------
# serial_reset_chain.tcl   Serial buffer chain ahead of the core reset tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

if {![info exists tree_prefix] || ![info exists tree_output_stage]} {
    stage_failed "the tree settings are not given through LAYOUT_SETTINGS"
}

set chain_master sky130_fd_sc_hd__buf_2
set chain_cells  10

set stage $tree_output_stage
if {[info exists ::env(FAULT_STAGE)]} { set stage $::env(FAULT_STAGE) }

load_kit
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Top cell of the core reset tree, inverting or not
set top NULL
foreach name [list ${tree_prefix}reset_core_invert ${tree_prefix}reset_core_root] {
    if {[$block findInst $name] ne "NULL"} {
        set top [$block findInst $name]
        break
    }
}
if {$top eq "NULL"} { stage_failed "no core reset tree in $stage" }

# Chain into the top cell, as repair buffers a long net one stage at a time.
# The database refuses to wire protected nets and cells, so the fault lifts
# that protection first, as a repair that ignored it would.
set top_input [$top findITerm A]
set previous [$top_input getNet]
$previous setDoNotTouch 0
$top setDoNotTouch 0
set master [[ord::get_db] findMaster $chain_master]
for {set index 1} {$index <= $chain_cells} {incr index} {
    set cell [odb::dbInst_create $block $master serial_chain_$index]
    $cell setLocation {*}[$top getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block serial_chain_net_$index]
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $net
    set previous $net
}
$top_input disconnect
$top_input connect $previous

write_db $build_dir/$stage.odb
puts "serial reset chain: $chain_cells $chain_master cells ahead of [$top getName]"
