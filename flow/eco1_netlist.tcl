# ----------------------------------------------------------------------------
# eco1_netlist.tcl   Netlist patch, placement and scan of the ECO cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

load_kit
read_db $eco_start_db

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Every start cell keeps its place. The fill goes, so that new cells find
# room, and the finish stage fills again.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}
remove_fillers

# ============================================================================
# Patch
# ============================================================================

# The patch file calls the procedures below. Cells and their output nets are
# made first, and inputs are joined once every source exists.
set new_cells   {}
set connections {}
set tree_pins   {}

# The database keeps the brackets of an escaped name escaped, as the
# netlist reader left them, so that the netlist writer tells them from bus
# bits. Names from the patch are given the same form.
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc new_net {name} {
    global block
    set name [db_name $name]
    if {[$block findNet $name] ne "NULL"} {
        stage_failed "patch net $name already exists in the start database"
    }
    return [odb::dbNet_create $block $name]
}

proc new_cell {name master_name} {
    global block db new_cells
    set name [db_name $name]
    if {[$block findInst [db_name $name]] ne "NULL"} {
        stage_failed "patch cell $name already exists in the start database"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { stage_failed "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $name
    return $inst
}

proc eco_register {name master outputs} {
    set inst [new_cell $name $master]
    foreach {pin net_name} $outputs {
        [$inst findITerm $pin] connect [new_net $net_name]
    }
}

proc eco_gate {name master outputs inputs} {
    global connections
    set inst [new_cell $name $master]
    foreach {pin net_name} $outputs {
        [$inst findITerm $pin] connect [new_net $net_name]
    }
    foreach {pin source} $inputs {
        lappend connections $name $pin $source
    }
}

proc eco_connect {name pin source} {
    global connections
    lappend connections $name $pin $source
}

proc eco_tree {name pin peers} {
    global tree_pins
    lappend tree_pins $name $pin $peers
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { stage_failed "patch names a cell $name that does not exist" }
    return $inst
}

proc source_net {source} {
    global block
    lassign $source kind name pin
    switch $kind {
        port {
            # An input port drives its own buffer alone, and new loads join
            # the buffer's output, as the start's loads do.
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { stage_failed "no port $name" }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm X] getNet]
                }
            }
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { stage_failed "$name has no pin $pin" }
            set net [$iterm getNet]
        }
        net {
            set net [$block findNet [db_name $name]]
        }
        default {
            stage_failed "unknown source $source"
        }
    }
    if {$net eq "NULL"} { stage_failed "source $source has no net" }
    return $net
}

source $eco_patch_file

set rewired 0
set released_nets {}
foreach {name pin source} $connections {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { stage_failed "$name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        lappend released_nets [[$iterm getNet] getName]
        $iterm disconnect
        incr rewired
    }
    $iterm connect [source_net $source]
}
puts "eco: [llength $new_cells] cells added, $rewired pins of start cells rewired"

# ============================================================================
# Sweep
# ============================================================================

# Gates, repeaters, ties and antenna diodes that drive nothing after the
# rewiring are removed, back through their inputs.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc is_diode {inst} {
    return [string match *__diode_* [[$inst getMaster] getName]]
}

proc net_is_dead {net} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { return 0 }
    }
    return 1
}

proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_diode $inst]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

proc remove_cell {inst} {
    global swept start_cells
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { lappend swept $name }
    odb::dbInst_destroy $inst
}

set swept {}
set candidates {}
foreach net_name [lsort -unique $released_nets] {
    set driver [net_driver [$block findNet $net_name]]
    if {$driver ne "NULL"} { lappend candidates [[$driver getInst] getName] }
}
lappend candidates {*}$new_cells
while {[llength $candidates] > 0} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL" || ![sweepable $inst]} { continue }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            if {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[is_diode [$other getInst]]} { remove_cell [$other getInst] }
                }
                odb::dbNet_destroy $net
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$net getName]
                lappend released_nets [$net getName]
            }
        }
        remove_cell $inst
        foreach net_name $inputs {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { continue }
            set driver [net_driver $net]
            if {$driver ne "NULL"} { lappend next [[$driver getInst] getName] }
        }
    }
    set candidates $next
}
set kept {}
set swept_new 0
foreach name $new_cells {
    if {[$block findInst [db_name $name]] eq "NULL"} {
        incr swept_new
    } else {
        lappend kept $name
    }
}
set new_cells $kept
puts "eco: [llength $swept] start cells swept, $swept_new new cells drove nothing and went too"

# ============================================================================
# Placement
# ============================================================================

# Each new cell goes to the mean place of the cells on its nets, its loads
# counting more than its drivers. New cells start at the mean of all start
# cells that they touch, and the means are taken again, so that chains of
# new cells settle between their anchors.
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set neighbours [dict create]
set sum_x 0.0
set sum_y 0.0
set anchors 0
foreach name $new_cells {
    set inst [$block findInst [db_name $name]]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $eco_place_fanout} { continue }
        set weight [expr {[$iterm isOutputSignal] ? $eco_load_weight : 1.0}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} { continue }
            if {[$iterm isOutputSignal] && ![$other isInputSignal]} { continue }
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} { continue }
            lappend links [$other_inst getName] $weight
            if {[dict exists $start_cells [$other_inst getName]]} {
                set fixed_position([$other_inst getName]) [cell_center $other_inst]
                lassign [cell_center $other_inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr anchors
            }
        }
    }
    dict set neighbours $name $links
}
if {$anchors == 0} { stage_failed "no new cell connects to a start cell" }

set position [dict create]
foreach name $new_cells {
    dict set position $name [list [expr {$sum_x / $anchors}] [expr {$sum_y / $anchors}]]
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach name $new_cells {
        set total 0.0
        set x 0.0
        set y 0.0
        foreach {other weight} [dict get $neighbours $name] {
            if {[info exists fixed_position($other)]} {
                lassign $fixed_position($other) other_x other_y
            } elseif {[dict exists $position $other]} {
                lassign [dict get $position $other] other_x other_y
            } else {
                continue
            }
            set x [expr {$x + $weight * $other_x}]
            set y [expr {$y + $weight * $other_y}]
            set total [expr {$total + $weight}]
        }
        if {$total > 0} {
            dict set position $name [list [expr {$x / $total}] [expr {$y / $total}]]
        }
    }
}

set core [$block getCoreArea]
foreach name $new_cells {
    set inst [$block findInst [db_name $name]]
    lassign [dict get $position $name] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, int($x - $width / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, int($y - $height / 2.0)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Start cells are locked, so that placement moves only the new ones. From
# the mean places, a global placement spreads the new cells into the free
# room around them. Legalized at the mean places alone, they packed the APB
# corner so densely that detailed routing left 1,763 violations there, with
# more nets than tracks over the new flops.
foreach name [dict keys $start_cells] {
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
connect_supplies
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -skip_initial_place -density $eco_place_density -random_seed $place_seed
detailed_placement
foreach name [dict keys $start_cells] {
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 0] }
}

set moved 0
foreach name [dict keys $start_cells] {
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL" && [$inst getLocation] ne [lrange [dict get $start_cells $name] 1 2]} { incr moved }
}
if {$moved > 0} { stage_failed "$moved start cells moved in legalization" }

set displacement 0.0
set worst_displacement 0.0
foreach name $new_cells {
    set inst [$block findInst [db_name $name]]
    lassign [dict get $position $name] x y
    lassign [cell_center $inst] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]
    set displacement [expr {$displacement + $distance}]
    set worst_displacement [expr {max($worst_displacement, $distance)}]
}
puts [format "eco: %d new cells legalized, mean displacement %.1f um, worst %.1f um" \
    [llength $new_cells] [expr {$displacement / max(1, [llength $new_cells])}] $worst_displacement]

# ============================================================================
# Clock, reset and scan
# ============================================================================

proc is_repeater {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# The flop whose SCD a net reaches, through repeaters only
proc scan_successor {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[is_repeater [$inst getMaster]] && [lsearch -exact $seen [$inst getName]] < 0} {
                lappend seen [$inst getName]
                set out [output_net $inst]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return "NULL"
}

# The database escapes the brackets of bus bits in cell names, and the
# patch does not, so chains are kept by the plain name.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc trace_chains {} {
    global block scan_in_port chain_of chain_length
    array unset chain_of
    array unset chain_length
    for {set index 0} {[set bterm [$block findBTerm "${scan_in_port}\[$index\]"]] ne "NULL"} {incr index} {
        set length 0
        set flop [scan_successor [$bterm getNet]]
        while {$flop ne "NULL"} {
            if {[info exists chain_of([plain_name $flop])]} { stage_failed "chain $index meets [$flop getName] twice" }
            set chain_of([plain_name $flop]) $index
            incr length
            set flop [scan_successor [[$flop findITerm Q] getNet]]
        }
        set chain_length($index) $length
    }
    return $index
}

set chain_count [trace_chains]
array set start_length [array get chain_length]
puts "eco: [array size chain_of] flops traced in $chain_count chains"
if {$chain_count == 0 || [array size chain_of] == 0} { stage_failed "no scan chain traced in the start database" }

proc distance {inst other} {
    lassign [cell_center $inst] x y
    lassign [cell_center $other] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# The nearest peer whose pin has a net
proc nearest_peer {inst pin peers} {
    global block
    set best "NULL"
    set best_distance 1e30
    foreach name $peers {
        set peer [$block findInst [db_name $name]]
        if {$peer eq "NULL" || [[$peer findITerm $pin] getNet] eq "NULL"} { continue }
        set d [distance $inst $peer]
        if {$d < $best_distance} {
            set best $peer
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { stage_failed "no peer with a net on $pin for [$inst getName] among [llength $peers]" }
    return $best
}

# The chains of each domain, from the start's chain report
set start_report [open [file join [file dirname $eco_start_db] scan_chains.rpt]]
set start_rows {}
foreach line [split [read $start_report] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> index domain length first last]} {
        lappend start_rows $index $domain $length
        set chain_domain($index) $domain
    }
}
close $start_report
if {[llength $start_rows] / 3 != $chain_count} {
    stage_failed "the start's chain report lists [expr {[llength $start_rows] / 3}] chains, $chain_count were traced"
}
foreach name [array names chain_of] {
    lappend domain_flops($chain_domain($chain_of($name))) $name
}

proc is_synchronizer {name} {
    return [regexp {(^|\.)u_(sync|reset_sync)[^.]*\.stage_} $name]
}

# The nearest flop of a domain whose chain has room, other than a
# synchronizer stage
proc nearest_chain_flop {inst domain} {
    global block domain_flops chain_of chain_length scan_chain_limit
    set best "NULL"
    set best_distance 1e30
    foreach name $domain_flops($domain) {
        if {$chain_length($chain_of($name)) >= $scan_chain_limit || [is_synchronizer $name]} { continue }
        set flop [$block findInst [db_name $name]]
        set d [distance $inst $flop]
        if {$d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { stage_failed "no chain of $domain has room for [$inst getName]" }
    return $best
}

# A new flop hangs on the clock leaf of its nearest peer, and enters that
# peer's chain just ahead of it, so that both shift on one leaf. Where that
# chain is full, it enters the chain of the nearest flop of the same domain
# that has room.
set inserted 0
# The patch names peers from the new netlist's own module. Every start flop
# whose pin leads back through repeaters to the same source (a clock gate,
# a clock mux or a reset synchronizer, at the same polarity) serves as well,
# so that a new flop placed far from its module finds a leaf near it.
proc source_key {net} {
    global source_key_of
    set name [$net getName]
    if {[info exists source_key_of($name)]} { return $source_key_of($name) }
    set key ""
    set inverted 0
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$current getBTerms]] > 0 && [net_driver $current] eq "NULL"} {
            set key "port [[lindex [$current getBTerms] 0] getName] $inverted"
            break
        }
        set driver [net_driver $current]
        if {$driver eq "NULL"} { break }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$} $master -> kind]} {
            set key "[$driver_inst getName] [[$driver getMTerm] getName] $inverted"
            break
        }
        if {$kind in {inv clkinv}} { set inverted [expr {!$inverted}] }
        set current [[$driver_inst findITerm A] getNet]
        if {$current eq "NULL"} { break }
    }
    set source_key_of($name) $key
    return $key
}

proc pin_peers {pin key} {
    global block start_cells peers_by_key
    if {![info exists peers_by_key($pin)]} {
        set peers_by_key($pin) [dict create]
        foreach inst [$block getInsts] {
            if {![dict exists $start_cells [$inst getName]] || [$inst findITerm SCD] eq "NULL"} { continue }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
            dict lappend peers_by_key($pin) [source_key [$iterm getNet]] [$inst getName]
        }
    }
    if {![dict exists $peers_by_key($pin) $key]} { return {} }
    return [dict get $peers_by_key($pin) $key]
}

foreach {name pin peers} $tree_pins {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { continue }
    set first [$block findInst [db_name [lindex $peers 0]]]
    if {$first eq "NULL" || [[$first findITerm $pin] getNet] eq "NULL"} {
        stage_failed "peer [lindex $peers 0] of $name has no net on $pin"
    }
    set key [source_key [[$first findITerm $pin] getNet]]
    if {$key eq ""} { stage_failed "the $pin source of [lindex $peers 0] is not found" }
    set peer [nearest_peer $inst $pin [concat $peers [pin_peers $pin $key]]]
    [$inst findITerm $pin] connect [[$peer findITerm $pin] getNet]
    if {$pin ne "CLK"} { continue }

    set peer_name [plain_name $peer]
    if {![info exists chain_of($peer_name)]} { stage_failed "clock peer $peer_name of $name is in no chain" }
    # A synchronizer stage is never the place of entry, so that its chain
    # neighbours stay as the start has them.
    set next_flop $peer
    if {$chain_length($chain_of($peer_name)) >= $scan_chain_limit || [is_synchronizer $peer_name]} {
        set next_flop [nearest_chain_flop $inst $chain_domain($chain_of($peer_name))]
    }
    set next_name [plain_name $next_flop]
    [$inst findITerm SCE] connect [[$next_flop findITerm SCE] getNet]
    set next_scd [$next_flop findITerm SCD]
    set chain_input [$next_scd getNet]
    $next_scd disconnect
    $next_scd connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $chain_input
    incr chain_length($chain_of($next_name))
    set chain_of($name) $chain_of($next_name)
    lappend domain_flops($chain_domain($chain_of($name))) $name
    incr inserted
}
set worst_clock 0.0
foreach {name pin peers} $tree_pins {
    if {$pin ne "CLK"} { continue }
    set inst [$block findInst [db_name $name]]
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    set worst_clock [expr {max($worst_clock, [distance $inst [$driver getInst]] / $dbu)}]
}
puts [format "eco: new flops lie at most %.1f um from the driver of their clock leaf" $worst_clock]

foreach name $new_cells {
    set inst [$block findInst [db_name $name]]
    if {[$inst findITerm SCD] ne "NULL" && ![info exists chain_of([plain_name $inst])]} {
        stage_failed "new flop $name has no clock peer and joined no chain"
    }
}

# The chains are traced again and must hold what was inserted.
array set expected_length [array get chain_length]
trace_chains
set report_file [open $build_dir/scan_chains.rpt w]
puts $report_file [format "%-6s %-8s %6s  %-50s %s" chain domain length first last]
foreach {index domain length} $start_rows {
    if {$length != $start_length($index)} {
        stage_failed "chain $index traced at $start_length($index) flops, reported at $length in the start"
    }
    if {$chain_length($index) != $expected_length($index)} {
        stage_failed "chain $index traced at $chain_length($index) flops after insertion, not $expected_length($index)"
    }
    if {$chain_length($index) > $scan_chain_limit} {
        stage_failed "chain $index holds $chain_length($index) flops, over $scan_chain_limit"
    }
    set first_flop [scan_successor [[$block findBTerm "${scan_in_port}\[$index\]"] getNet]]
    set last_flop $first_flop
    while {[set next [scan_successor [[$last_flop findITerm Q] getNet]]] ne "NULL"} { set last_flop $next }
    puts $report_file [format "%-6d %-8s %6d  %-50s %s" $index $domain $chain_length($index) \
        [$first_flop getName] [$last_flop getName]]
    puts [format "eco: chain %2d %-8s %4d -> %4d flops" $index $domain $length $chain_length($index)]
}
close $report_file
puts "eco: $inserted new flops stitched into the chains"

# ============================================================================
# Save
# ============================================================================

connect_supplies
check_placement -verbose

# Nets whose pins changed, whose old wires the route stage removes
set touched [dict create]
foreach net_name $released_nets {
    if {[$block findNet $net_name] ne "NULL"} { dict set touched $net_name 1 }
}
foreach name $new_cells {
    foreach iterm [[$block findInst [db_name $name]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set nets_file [open $build_dir/eco1_netlist_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
puts "eco: [dict size $touched] nets touched"

set cells_file [open $build_dir/eco1_cells.rpt w]
foreach name [lsort $new_cells] { puts $cells_file "added  $name" }
foreach name [lsort $swept] { puts $cells_file "swept  $name" }
close $cells_file

read_constraints
check_stage eco1_netlist
save_stage eco1_netlist
