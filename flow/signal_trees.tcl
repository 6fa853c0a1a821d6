# ----------------------------------------------------------------------------
# signal_trees.tcl   Planned reset and scan enable buffer trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

foreach setting {tree_input_stage tree_output_stage tree_prefix tree_leaf_sinks tree_leaf_diameter
                 tree_level_splits tree_root_cell tree_branch_cell tree_leaf_cell tree_inverter_cell
                 tree_cell_steps tree_inverter_steps tree_slew_target tree_split_slew tree_reset_stage
                 tree_enable_stage tree_sizing_rounds} {
    if {![info exists $setting]} {
        stage_failed "$setting is not set: give the tree settings through LAYOUT_SETTINGS"
    }
}

load_stage $tree_input_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Netlist walks
# ============================================================================

proc is_repeater {master} {
    return [regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {__(clk)?inv[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# True if the net is the given port's, or is driven from it through
# repeaters alone
proc driven_from_port {net port} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Loads of a net beyond its repeaters, as {iterm parity}, and the repeaters
# passed. A port among them stops the stage, since a tree cannot drive it.
proc net_loads {root} {
    set loads {}
    set repeaters {}
    set pending [list $root 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net parity]
        if {[llength [$net getBTerms]] > 0 && $net ne $root} {
            stage_failed "[$net getName], behind [$root getName], reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} {
                lappend loads [list $iterm $parity]
                continue
            }
            lappend repeaters $inst
            set output [output_iterm $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            lappend pending [$output getNet] [expr {$parity ^ [is_inverter [$inst getMaster]]}]
        }
    }
    return [list $loads $repeaters]
}

proc is_set_reset_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

# ============================================================================
# Sources
# ============================================================================

# Each synchronizer's last stage reaches its flops through the scan bypass
# gate that also reads scan_mode. Synthesis merged some of these gates into
# other logic, so a tree starts at every net on the way, the last stage's
# own or a bypass gate's, whose loads include set or reset pins.
set trees {}
foreach inst [$block getInsts] {
    if {![regexp {^u_reset_sync_([a-z0-9_]+)\.stage_2} [$inst getName] -> unit]} { continue }
    set stage_net [[$inst findITerm Q] getNet]
    set roots [list $stage_net]
    foreach load [lindex [net_loads $stage_net] 0] {
        set gate [[lindex $load 0] getInst]
        if {[[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} { continue }
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driven_from_port [$iterm getNet] scan_mode]} {
                lappend roots [[output_iterm $gate] getNet]
                break
            }
        }
    }
    set count 0
    foreach root $roots {
        set reaches 0
        foreach load [lindex [net_loads $root] 0] {
            if {[is_set_reset_pin [lindex $load 0]]} { incr reaches }
        }
        if {$reaches == 0} { continue }
        set name reset_$unit
        if {$count > 0} { append name _$count }
        lappend trees $name $root
        incr count
    }
    if {$count == 0} { stage_failed "the reset of $unit reaches no set or reset pin" }
}

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    stage_failed "port $scan_enable_port drives no net"
}
lappend trees scan_enable [$enable_port getNet]

# ============================================================================
# Clusters
# ============================================================================

proc sink_span {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Halves across the longer side of the sinks' box. The cut is taken where
# the two halves' spans add up least, within the middle third of the sinks,
# so that a cluster does not bridge two groups far apart and no half holds
# under a third of the sinks.
proc bisect {sinks} {
    lassign [sink_span $sinks] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set count [llength $sorted]
    if {$count < 6} {
        set middle [expr {$count / 2}]
        return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
    }
    set spans {}
    set box {}
    foreach sink $sorted {
        lassign $sink x y
        if {$box eq ""} { set box [list $x $y $x $y] }
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
        lassign $box bx0 by0 bx1 by1
        lappend spans [expr {$bx1 - $bx0 + $by1 - $by0}]
    }
    set tail_spans {}
    set box {}
    foreach sink [lreverse $sorted] {
        lassign $sink x y
        if {$box eq ""} { set box [list $x $y $x $y] }
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
        lassign $box bx0 by0 bx1 by1
        lappend tail_spans [expr {$bx1 - $bx0 + $by1 - $by0}]
    }
    set tail_spans [lreverse $tail_spans]
    set best ""
    for {set cut [expr {$count / 3}]} {$cut <= $count - $count / 3} {incr cut} {
        set cost [expr {[lindex $spans [expr {$cut - 1}]] + [lindex $tail_spans $cut]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set middle $cut
        }
    }
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# A leaf wider than the diameter is split until its parts fit, and each part
# hangs on the same branch, so the tree keeps its depth.
proc leaf_parts {sinks} {
    global tree_leaf_sinks tree_leaf_diameter
    lassign [sink_span $sinks] x0 y0 x1 y1
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $tree_leaf_sinks
            && ($x1 - $x0) + ($y1 - $y0) <= $tree_leaf_diameter)} {
        return [list $sinks]
    }
    set parts {}
    foreach half [bisect $sinks] { lappend parts {*}[leaf_parts $half] }
    return $parts
}

# ============================================================================
# Tree cells
# ============================================================================

# A point over an SRAM or its halo is moved out past the nearest edge.
# Legalization would otherwise push the cell a long way, to the die edge
# at worst, and leave long wires on both sides of it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $sram_halo - 2.0}] \
        [expr {[$box yMin] / double($dbu) - $sram_halo - 2.0}] \
        [expr {[$box xMax] / double($dbu) + $sram_halo + 2.0}] \
        [expr {[$box yMax] / double($dbu) + $sram_halo + 2.0}]]
}

proc free_point {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
        set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                        [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
        set best ""
        foreach {distance point} $moves {
            if {$best eq "" || $distance < $best} {
                set best $distance
                set free $point
            }
        }
        return [free_point {*}$free]
    }
    return [list $x $y]
}

proc add_tree_cell {name master_name x y input_net} {
    global block db dbu core tree_cells cells_of tree_of current_tree
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { stage_failed "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input_net
    [output_iterm $inst] connect $net
    lassign [free_point $x $y] x y
    set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend tree_cells $inst
    lappend cells_of($current_tree) $inst
    set tree_of($name) $current_tree
    return $net
}

proc next_cell_name {tree} {
    global tree_prefix cell_count
    return "${tree_prefix}${tree}_[incr cell_count($tree)]"
}

# Buffer levels lie every tree_level_splits bisections, counted up from the
# leaves, so that every sink sits the same number of cells below the root.
proc build_branch {tree sinks depth leaf_depth input_net} {
    global tree_level_splits tree_branch_cell tree_leaf_cell
    if {$depth == $leaf_depth} {
        foreach part [leaf_parts $sinks] {
            set net [add_tree_cell [next_cell_name $tree] $tree_leaf_cell {*}[centroid $part] $input_net]
            foreach sink $part { [lindex $sink 2] connect $net }
        }
        return
    }
    if {$depth > 0 && ($leaf_depth - $depth) % $tree_level_splits == 0} {
        set input_net [add_tree_cell [next_cell_name $tree] $tree_branch_cell {*}[centroid $sinks] $input_net]
    }
    foreach half [bisect $sinks] {
        if {[llength $half] > 0} {
            build_branch $tree $half [expr {$depth + 1}] $leaf_depth $input_net
        }
    }
}

# ============================================================================
# Build
# ============================================================================

set tree_cells {}
set cells_before [instance_names]
set summary {}

foreach {tree root} $trees {
    lassign [net_loads $root] loads repeaters
    set current_tree $tree
    set cells_of($tree) {}

    set driver [driver_iterm $root]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
    }
    set source_x [expr {[$box xCenter] / double($dbu)}]
    set source_y [expr {[$box yCenter] / double($dbu)}]

    foreach polarity {0 1} { set sinks($polarity) {} }
    foreach load $loads {
        lassign $load iterm parity
        set box [[$iterm getInst] getBBox]
        lappend sinks($parity) [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $iterm]
        $iterm disconnect
    }

    # Earlier repeaters go once their loads are off, leaves first.
    foreach inst [lreverse $repeaters] {
        set output [[output_iterm $inst] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && $output ne $root} { odb::dbNet_destroy $output }
    }

    # Loads of the other polarity hang from an inverter at the source.
    foreach polarity {0 1} {
        set count [llength $sinks($polarity)]
        if {$count == 0} { continue }
        set leaf_depth [expr {$count <= $tree_leaf_sinks ? 0 : int(ceil(log(double($count) / $tree_leaf_sinks) / log(2)))}]
        set top_cell [expr {$polarity ? $tree_inverter_cell : ($leaf_depth ? $tree_root_cell : $tree_leaf_cell)}]
        if {$polarity && [info exists tree_inverter_cells] && [dict exists $tree_inverter_cells $tree]} {
            set top_cell [dict get $tree_inverter_cells $tree]
        }
        set top_name ${tree_prefix}${tree}_[expr {$polarity ? "invert" : "root"}]
        set net [add_tree_cell $top_name $top_cell $source_x $source_y $root]
        if {$leaf_depth == 0} {
            foreach sink $sinks($polarity) { [lindex $sink 2] connect $net }
        } else {
            foreach half [bisect $sinks($polarity)] {
                build_branch $tree $half 1 $leaf_depth $net
            }
        }
    }
    lappend summary $tree [llength $sinks(0)] [llength $sinks(1)] [llength $repeaters]
}

global_connect
join_new_cells_to_fences $cells_before
detailed_placement

# ============================================================================
# Sizing
# ============================================================================

# The timer holds scan_en constant and then gives its nets no slew, so the
# case analysis is lifted while the trees are sized.
unset_case_analysis [get_ports $scan_enable_port]

proc timing_pin {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Manhattan distance from a cell to its farthest load, in microns
proc load_reach {inst} {
    global dbu
    set box [$inst getBBox]
    set reach 0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [[$iterm getInst] getBBox]
        set reach [expr {max($reach, abs([$load xCenter] - [$box xCenter]) + abs([$load yCenter] - [$box yCenter]))}]
    }
    return [expr {$reach / double($dbu)}]
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [timing_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc stage_length {tree} {
    global tree_reset_stage tree_enable_stage
    return [expr {$tree eq "scan_enable" ? $tree_enable_stage : $tree_reset_stage}]
}

proc cell_point {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc load_points {inst} {
    set sinks {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list {*}[cell_point [$iterm getInst]] $iterm] }
    }
    return $sinks
}

proc add_load_buffer {inst group x y} {
    global tree_cell_steps tree_of current_tree
    set current_tree $tree_of([$inst getName])
    foreach sink $group { [lindex $sink 2] disconnect }
    set net [add_tree_cell [next_cell_name $current_tree] [lindex $tree_cell_steps end] $x $y \
        [[output_iterm $inst] getNet]]
    foreach sink $group { [lindex $sink 2] connect $net }
}

# Every load beyond the stage length gets a repeater of its own, that length
# short of the cell on the way to the load. A repeater that an SRAM would push
# back near the cell gains nothing and is left out. Returns the repeaters
# added.
proc add_repeaters {inst} {
    global tree_of
    set stage_length [stage_length $tree_of([$inst getName])]
    lassign [cell_point $inst] x0 y0
    set added 0
    foreach sink [load_points $inst] {
        lassign $sink x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $stage_length} { continue }
        set share [expr {0.9 * $stage_length / $distance}]
        lassign [free_point [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]] x y
        if {abs($x1 - $x) + abs($y1 - $y) > $distance - 0.25 * $stage_length} { continue }
        add_load_buffer $inst [list $sink] $x $y
        incr added
    }
    return $added
}

# A cell that is already the largest and still too slow has its loads
# halved, each half behind a buffer of the largest size at its centre.
proc split_loads {inst} {
    set sinks [load_points $inst]
    if {[llength $sinks] < 2} { return 0 }
    foreach group [bisect $sinks] {
        add_load_buffer $inst $group {*}[centroid $group]
    }
    return 2
}

for {set round 1} {$round <= $tree_sizing_rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set repeated 0
    set split 0
    foreach inst $tree_cells {
        if {[load_reach $inst] > [stage_length $tree_of([$inst getName])]} {
            set added [add_repeaters $inst]
            if {$added > 0} {
                incr repeated $added
                continue
            }
        }
        set slew [load_slew $inst]
        if {$slew <= $tree_slew_target} { continue }
        set master_name [[$inst getMaster] getName]
        set steps [expr {[is_inverter [$inst getMaster]] ? $tree_inverter_steps : $tree_cell_steps}]
        set step [lsearch -exact $steps $master_name]
        if {$step >= 0 && $step < [llength $steps] - 1} {
            $inst swapMaster [$db findMaster [lindex $steps [expr {$step + 1}]]]
            incr resized
        } elseif {$slew > $tree_split_slew} {
            incr split [split_loads $inst]
        }
    }
    puts "trees: round $round, $resized cells sized up, $repeated repeaters and $split split buffers added"
    if {$resized + $repeated + $split == 0} { break }
}

# The gate that drives a tree's root net is outside the tree, and repair
# leaves it alone because the trees are kept from repair. A level that sets
# tree_root_driver_sizing sizes it up until the root and inverter inputs meet
# the slew target.
if {[info exists tree_root_driver_sizing] && $tree_root_driver_sizing} {
    foreach {tree root} $trees {
        set driver [driver_iterm $root]
        if {$driver eq "NULL"} { continue }
        set inst [$driver getInst]
        estimate_parasitics -placement
        while {[load_slew $inst] > $tree_slew_target} {
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(.*_)([0-9]+)$} $master_name -> stem size]} { break }
            set larger ""
            foreach next {2 4 8 12 16} {
                if {$next > $size && [$db findMaster $stem$next] ne "NULL"} {
                    set larger $stem$next
                    break
                }
            }
            if {$larger eq ""} { break }
            $inst swapMaster [$db findMaster $larger]
            puts "trees: $tree root driver [$inst getName] sized from $master_name to $larger"
            estimate_parasitics -placement
        }
    }
}
global_connect
join_new_cells_to_fences $cells_before
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports $scan_enable_port]

# ============================================================================
# Protection
# ============================================================================

# Repair must neither buffer the tree nets again nor size or remove the
# tree cells.
set tree_nets {}
foreach {tree root} $trees { lappend tree_nets $root }
foreach inst $tree_cells { lappend tree_nets [[output_iterm $inst] getNet] }
foreach net $tree_nets { $net setDoNotTouch 1 }
foreach inst $tree_cells { $inst setDoNotTouch 1 }

# ============================================================================
# Summary
# ============================================================================

estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
set report_file [open $build_dir/$tree_output_stage.rpt w]
puts $report_file [format "%-22s %6s %8s %6s %8s %8s" tree sinks inverted cells removed slew_ns]
foreach {tree direct inverted removed} $summary {
    set worst 0.0
    foreach inst $cells_of($tree) { set worst [expr {max($worst, [load_slew $inst])}] }
    puts $report_file [format "%-22s %6d %8d %6d %8d %8.3f" $tree [expr {$direct + $inverted}] $inverted \
        [llength $cells_of($tree)] $removed $worst]
}
puts $report_file [format "\n%d tree cells, %d protected nets" [llength $tree_cells] [llength $tree_nets]]
close $report_file
set_case_analysis 0 [get_ports $scan_enable_port]
puts [read [open $build_dir/$tree_output_stage.rpt]]

check_stage $tree_output_stage
save_stage $tree_output_stage
