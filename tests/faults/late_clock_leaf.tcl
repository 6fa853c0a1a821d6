# ----------------------------------------------------------------------------
# late_clock_leaf.tcl   Delay cells ahead of one lane clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

set delay_master sky130_fd_sc_hd__clkdlybuf4s50_1
set delay_cells  4

# The stage can be named, as for another layout level.
set stage cts
if {[info exists ::env(FAULT_STAGE)]} { set stage $::env(FAULT_STAGE) }

load_kit
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Leaf buffer of a lane B1 read pointer synchronizer
set flop NULL
foreach inst [$block getInsts] {
    if {[regexp {^u_elastic_b1[./]u_sync_read_gray[./]stage_1\\?\[0\\?\]} [$inst getName]]} {
        set flop $inst
    }
}
if {$flop eq "NULL"} { stage_failed "no read pointer synchronizer in lane B1" }
set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
if {![regexp {__(clk)?buf_[0-9]+$} [[$leaf getMaster] getName]]} {
    stage_failed "[$flop getName] is clocked by [$leaf getName], not a buffer"
}

# Delay chain into the leaf input
set leaf_input [$leaf findITerm A]
set previous [$leaf_input getNet]
set master [[ord::get_db] findMaster $delay_master]
for {set index 1} {$index <= $delay_cells} {incr index} {
    set cell [odb::dbInst_create $block $master late_leaf_delay_$index]
    $cell setLocation {*}[$leaf getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block late_leaf_net_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $net
    set previous $net
}
$leaf_input disconnect
$leaf_input connect $previous

write_db $build_dir/$stage.odb
puts "late clock leaf: $delay_cells $delay_master cells ahead of [$leaf getName]"
