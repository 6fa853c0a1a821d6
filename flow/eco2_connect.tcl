# ----------------------------------------------------------------------------
# eco2_connect.tcl   Spare cells joined to the release 2.1 patch
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set start_dir $::env(ECO2_START_DIR)
load_kit
read_db $start_dir/final.odb
source $build_dir/spares.tcl

set block [ord::get_db_block]

# ============================================================================
# Nets
# ============================================================================

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        stage_failed "net $name is not in the layout"
    }
    return $net
}

foreach name $eco2_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        stage_failed "new net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Every net whose pins change is routed again. A net that only gains pins
# keeps its wires, to which the router adds the new branches, and a net
# that loses pins loses its wires, which may reach a pin that is gone.
set changed {}
set losing {}

proc move_pin {inst_name pin net_name} {
    global changed losing
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        stage_failed "cell $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stage_failed "$inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        dict set losing [$old getName] 1
        $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    dict set changed $net_name 1
}

# ============================================================================
# Spares
# ============================================================================

# A dont_touch cell refuses new connections, so each used spare is freed for
# the change and kept again after it.
set kept {}
foreach name $eco2_used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        stage_failed "$name is no spare cell of the layout"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
foreach connection $eco2_connections {
    lassign $connection inst_name pin net_name
    set tie [$block findInst $inst_name]
    if {[$tie isDoNotTouch]} {
        $tie setDoNotTouch 0
        lappend kept $tie
    }
    move_pin $inst_name $pin $net_name
}

# ============================================================================
# Loads of the cut points
# ============================================================================

foreach move $eco2_moves {
    lassign $move inst_name pin net_name
    set inst [$block findInst $inst_name]
    set was_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    move_pin $inst_name $pin $net_name
    $inst setDoNotTouch $was_kept
}
foreach inst $kept {
    $inst setDoNotTouch 1
}

# ============================================================================
# Wires of the changed nets
# ============================================================================

# No changed net may be a clock, a tree or a scan enable net.
set report [open $build_dir/eco2_changed_nets.rpt w]
foreach name [lsort [dict keys $changed]] {
    set net [find_net $name]
    if {[$net getSigType] in {CLOCK POWER GROUND} || [string match tree_* $name] \
            || [string match *scan_en* $name]} {
        stage_failed "$name is a [$net getSigType] net, which the change must not touch"
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $losing $name]} {
        odb::dbWire_destroy $wire
    }
    puts $report $name
}
close $report
puts "eco2 connect: [llength $eco2_used] spares used, [dict size $changed] nets to route again"

write_db  $build_dir/eco2_connect.odb
write_def $build_dir/eco2_connect.def
