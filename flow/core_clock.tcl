# ----------------------------------------------------------------------------
# core_clock.tcl   Core clock trunk, taps, trees and padding
# ----------------------------------------------------------------------------

# ============================================================================
# Core clock taps
# ============================================================================

set root_net [mux_output core]
set mux [mux_instance core]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}

set array_x0 [expr {[$core xMax] / double($dbu)}]
set array_x1 [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set array_x0 [expr {min($array_x0, [[$inst getBBox] xMin] / double($dbu))}]
    set array_x1 [expr {max($array_x1, [[$inst getBBox] xMax] / double($dbu))}]
}
set gap_x [expr {($array_x0 + $array_x1) / 2.0}]

# Each tap sits at the centre of the sinks of its units. A unit with more
# than core_tap_sink_limit sinks gets several taps, cut along the longer
# side of its spread, since the tree below a tap grows a level with every
# few hundred sinks. Taps over the SRAM array move to the gap between its
# columns, where rows are free.
set tap_names {}
foreach {unit patterns} $core_taps {
    set points {}
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend points [inst_point [$iterm getInst]]
                break
            }
        }
    }
    if {[llength $points] == 0} {
        puts "clock: unit $unit has no sinks and gets no tap"
        continue
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set parts [expr {int(ceil([llength $points] / double($core_tap_sink_limit)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $sorted] / $parts}]
        set last  [expr {($part + 1) * [llength $sorted] / $parts - 1}]
        set slice [lrange $sorted $first $last]
        set tap [expr {$parts > 1 ? "${unit}_$part" : $unit}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $slice { lindex $point 0 }]] / [llength $slice]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $slice { lindex $point 1 }]] / [llength $slice]}]
        if {!$core_trunk_rise_first && $x > $array_x0 && $x < $array_x1} { set x $gap_x }
        set tap_x($tap) $x
        set tap_y($tap) $y
        lappend tap_names $tap
    }
}

# ============================================================================
# Core clock trunk
# ============================================================================

# A root buffer beside the mux, then inverter stations every
# core_trunk_stage along the trunk. Each tap branches from a station through
# a buffer of its own beside it, then inverter repeaters, an even number of
# inversions in all. The station then drives pins rather than the branch
# wires, which had made each station stage take up to 1.0 ns at ss. An
# inverter stage on 1,200 um of wire takes about 0.39 ns at ss against 0.60
# ns for a clkbuf_16, but its input is five times the load, so branches start
# with a buffer. A tree of buffers at the centres of split tap groups was
# tried instead, and its extra levels made the core clock 0.5 ns later.
foreach iterm $sinks { $iterm disconnect }

lassign [inst_point $mux] root_x root_y
set station_x(0) $root_x
set station_y(0) $root_y
set station_net(0) [add_buffer clock_trunk_root $clock_buffer $root_x $root_y $root_net]

# The trunk runs west along the mux's row to the SRAM array's west edge,
# climbs to the mean height of the taps west of it and runs on west at that
# height, so that the branches to those taps stay short.
set turn_x [expr {$array_x0 - 2 * $sram_halo}]
set west_x $turn_x
set spine_y 0.0
set west_taps 0
foreach tap $tap_names {
    if {$tap_x($tap) >= $turn_x} { continue }
    set west_x [expr {min($west_x, $tap_x($tap))}]
    set spine_y [expr {$spine_y + $tap_y($tap)}]
    incr west_taps
}
set spine_y [expr {$west_taps > 0 ? $spine_y / $west_taps : $root_y}]
set legs [list \
    $root_x $root_y  $turn_x $root_y \
    $turn_x $root_y  $turn_x $spine_y \
    $turn_x $spine_y $west_x $spine_y]

# In the compact outline the SRAM rows span the core, so the trunk climbs
# the east strip to the mean height of all taps and runs west along the
# logic band.
if {$core_trunk_rise_first} {
    set spine_y [expr {[tcl::mathop::+ {*}[lmap tap $tap_names { set tap_y($tap) }]] / [llength $tap_names]}]
    set west_x [tcl::mathfunc::min {*}[lmap tap $tap_names { set tap_x($tap) }]]
    set legs [list \
        $root_x $root_y  $root_x $spine_y \
        $root_x $spine_y $west_x $spine_y]
}

set stations 0
set along $core_trunk_stage
set walked 0.0
foreach {x0 y0 x1 y1} $legs {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$leg > 0 && $along <= $walked + $leg} {
        set share [expr {($along - $walked) / $leg}]
        set previous $stations
        incr stations
        set station_x($stations) [expr {$x0 + $share * ($x1 - $x0)}]
        set station_y($stations) [expr {$y0 + $share * ($y1 - $y0)}]
        set station_net($stations) [add_buffer clock_trunk_station_$stations $clock_inverter \
            $station_x($stations) $station_y($stations) $station_net($previous)]
        set along [expr {$along + $core_trunk_stage}]
    }
    set walked [expr {$walked + $leg}]
}

# Each tap hangs from the station that gives it the shortest way from the
# root, trunk and branch together, and the one furthest along the trunk of
# those that tie. Taps left on the root made 24 branches of their own along
# the mux's row.
foreach tap $tap_names {
    set station 0
    set best ""
    for {set candidate 0} {$candidate <= $stations} {incr candidate} {
        set way [expr {$candidate * $core_trunk_stage + $core_branch_weight \
            * (abs($station_x($candidate) - $tap_x($tap)) + abs($station_y($candidate) - $tap_y($tap)))}]
        if {$best eq "" || $way <= $best} {
            set best $way
            set station $candidate
        }
    }
    set net [add_buffer clock_branch_$tap $clock_buffer $station_x($station) $station_y($station) $station_net($station)]
    set net [add_run clock_repeater_$tap $clock_inverter $station_x($station) $station_y($station) \
        $tap_x($tap) $tap_y($tap) $core_trunk_stage $net [expr {$station % 2}]]
    set feed_net($tap) $net
    set tap_net($tap) [add_buffer clock_tap_$tap $clock_buffer $tap_x($tap) $tap_y($tap) $net]
    puts [format "clock: tap %-13s at (%7.1f, %7.1f), station %d" $tap $tap_x($tap) $tap_y($tap) $station]
}

# Each sink hangs from its nearest tap, up to core_tap_sink_limit sinks a
# tap. A full tap gives up the sinks that lose least by moving to the next
# nearest tap with room. The builder gave a tap of 841 sinks five levels,
# and one of 500 three.
foreach tap $tap_names { set tap_count($tap) 0 }
foreach iterm $sinks {
    lassign [inst_point [$iterm getInst]] x y
    set ranked {}
    foreach tap $tap_names {
        lappend ranked [list [expr {abs($x - $tap_x($tap)) + abs($y - $tap_y($tap))}] $tap]
    }
    set ranked [lsort -real -index 0 $ranked]
    set sink_ranked($iterm) $ranked
    set sink_tap($iterm) [lindex $ranked 0 1]
    incr tap_count($sink_tap($iterm))
}
for {set pass 0} {$pass < 20} {incr pass} {
    set moved 0
    foreach tap $tap_names {
        set excess [expr {$tap_count($tap) - $core_tap_sink_limit}]
        if {$excess <= 0} { continue }
        set options {}
        foreach iterm $sinks {
            if {$sink_tap($iterm) ne $tap} { continue }
            set here ""
            foreach entry $sink_ranked($iterm) {
                lassign $entry distance candidate
                if {$candidate eq $tap} { set here $distance; continue }
                if {$here ne "" && $tap_count($candidate) < $core_tap_sink_limit} {
                    lappend options [list [expr {$distance - $here}] $iterm $candidate]
                    break
                }
            }
        }
        foreach option [lrange [lsort -real -index 0 $options] 0 [expr {$excess - 1}]] {
            lassign $option cost iterm candidate
            if {$tap_count($candidate) >= $core_tap_sink_limit} { continue }
            incr tap_count($tap) -1
            incr tap_count($candidate)
            set sink_tap($iterm) $candidate
            incr moved
        }
    }
    if {$moved == 0} { break }
}
foreach iterm $sinks {
    $iterm connect $tap_net($sink_tap($iterm))
    lappend tap_sinks($sink_tap($iterm)) $iterm
}
foreach tap $tap_names {
    puts [format "clock: tap %-13s drives %5d sinks" $tap [llength $tap_sinks($tap)]]
}

# ============================================================================
# Trees below the taps and muxes
# ============================================================================

# SRAM clock pins come off before the trees are built, since the builder
# gives them a short branch of their own, and are driven from the leaf net of
# the nearest core flop afterwards, through a buffer of their own.
set sram_clocks {}
foreach tap $tap_names {
    foreach iterm [$tap_net($tap) getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sram_clocks $iterm
            $iterm disconnect
        }
    }
}

# Clock gates hang on the net ahead of the tap buffer, so that the gate and
# the first level of its tree stand against the tap buffer. The builder had
# hung each gate three levels down and padded the tap's free registers to
# match.
foreach tap $tap_names {
    set gates 0
    foreach iterm $tap_sinks($tap) {
        if {[$iterm getNet] ne "NULL" && [is_clock_gate [[$iterm getInst] getMaster]]} {
            $iterm disconnect
            $iterm connect $feed_net($tap)
            incr gates
        }
    }
    puts [format "clock: tap %-13s feeds %d clock gates" $tap $gates]
}

# The trees behind the clock gates are built first. The builder then sees
# each gate's own insertion delay when it builds the trees above, and hangs
# the gate early enough. Listed with the rest in one call, the gated
# registers came 0.5 ns late, and left out they were not buffered at all.
set gated_names {}
foreach inst [$block getInsts] {
    if {[is_clock_gate [$inst getMaster]]} {
        lappend gated_names [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_names {}
foreach tap $tap_names {
    lappend tree_names [$tap_net($tap) getName]
}
foreach domain {lane_a0 lane_a1 lane_b0 lane_b1 pclk} {
    lappend tree_names [[mux_output $domain] getName]
}
puts "clock: [llength $tree_names] trees, [llength $gated_names] behind clock gates"

if {[llength $gated_names] > 0} {
    clock_tree_synthesis -clk_nets $gated_names -buf_list $clock_leaf_buffers -root_buf $clock_buffer
}
clock_tree_synthesis -clk_nets $tree_names -buf_list $clock_leaf_buffers -root_buf $clock_buffer \
    {*}$clock_cluster_options
set_propagated_clock [all_clocks]

set core_flops {}
foreach tap $tap_names {
    foreach iterm $tap_sinks($tap) {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
                && ![is_clock_gate [[$iterm getInst] getMaster]] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend core_flops [$iterm getInst]
        }
    }
}
foreach iterm $sram_clocks {
    set pin_box [$iterm getBBox]
    set best ""
    foreach flop $core_flops {
        set box [$flop getBBox]
        set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }

    # The SRAM's clock pin lies at its far end from the channel's registers,
    # up to 520 um from the nearest one. Hung on that register's leaf net it
    # slowed 43 clock pins to 282 ps at the typical corner, and hung on the
    # net ahead of the leaf it slowed the whole channel by 0.6 ns. A buffer
    # beside the register drives the long wire alone. It is fed from the net
    # ahead of the register's leaf buffer, since from the leaf net it came
    # 0.4 ns after the registers.
    #
    # A pin further than sram_clock_far_reach from its register is fed one
    # level higher again. In the compact outline the write port clock pins lie
    # about 385 um beyond the band, and fed from the net ahead of the leaf the
    # latest of them reached 4.09 ns at ss against the 4.0 ns target.
    set levels [expr {$best_distance > $sram_clock_far_reach * $dbu ? 2 : 1}]
    set leaf_net [[$best findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
        foreach iterm_driver [$leaf_net getITerms] {
            if {[$iterm_driver isOutputSignal] && [is_clock_repeater [[$iterm_driver getInst] getMaster]]} {
                set leaf_net [[[$iterm_driver getInst] findITerm A] getNet]
                break
            }
        }
    }
    set flop_box [$best getBBox]
    set point [list [expr {[$flop_box xCenter] / double($dbu)}] [expr {[$flop_box yCenter] / double($dbu)}]]
    set name "sram_clock_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set name [string map {[ _ ] {} . _} $name]
    set sram_net [add_buffer $name $sram_clock_buffer {*}$point $leaf_net]
    $iterm connect $sram_net
    join_fence [$block findInst $name] {*}$point
}
global_connect
detailed_placement

# ============================================================================
# Leaf buffer sizing
# ============================================================================

# Sized ahead of the padding, so that the pads count the faster leaves
set leaf_steps [concat $clock_leaf_buffers [list $clock_buffer]]
for {set round 1} {$round <= $clock_leaf_rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [$block getInsts] {
        set step [lsearch -exact $leaf_steps [[$inst getMaster] getName]]
        if {$step < 0 || $step == [llength $leaf_steps] - 1} { continue }
        set net [output_net $inst]
        if {$net eq "NULL"} { continue }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
            set load [[$iterm getInst] getMaster]
            if {[$load isBlock] || [is_clock_gate $load]} { continue }
            set pin [timing_pin "[[$iterm getInst] getName]/CLK"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > $clock_leaf_slew} {
            $inst swapMaster [$db findMaster [lindex $leaf_steps [expr {$step + 1}]]]
            incr resized
        }
    }
    puts "clock: round $round, $resized leaf buffers sized up"
    if {$resized == 0} { break }
    global_connect
    detailed_placement
}

# ============================================================================
# Tap and gate padding
# ============================================================================

# The free registers of each tap, and the registers behind each clock gate,
# form a group with an input pin of its own, the tap buffer's or the gate's
# clock pin. Groups that arrive early on average get pads ahead of that pin,
# measured at the slow corner, until each lies within a pad of the latest
# group.
set groups {}
foreach tap $tap_names {
    set group_pin($tap) [[$block findInst clock_tap_$tap] findITerm A]
    set group_members($tap) {}
    foreach iterm [$tap_net($tap) getITerms] {
        if {[$iterm isInputSignal]} {
            lappend group_members($tap) {*}[register_clock_pins $iterm]
        }
    }
    lappend groups $tap
    foreach iterm [$feed_net($tap) getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_gate [[$iterm getInst] getMaster]]} { continue }
        set gate [[$iterm getInst] getName]
        set group_pin($gate) $iterm
        set group_members($gate) [register_clock_pins $iterm]
        if {[llength $group_members($gate)] > 0} { lappend groups $gate }
    }
}

for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    foreach group $groups {
        set latency($group) [mean_arrival $group_members($group)]
        set latest [expr {max($latest, $latency($group))}]
    }
    set added 0
    foreach group $groups {
        set pads [expr {int(floor(($latest - $latency($group)) / $clock_pad_delay))}]
        set prefix clock_pad_[string map {. _ [ _ ] {} \\ {}} $group]_$round
        add_pads $prefix $clock_buffer $group_pin($group) $pads
        incr added $pads
        puts [format "clock: round %d %-60s %5d registers, mean %.3f ns, %d pads" \
            $round $group [llength $group_members($group)] $latency($group) $pads]
    }
    if {$added == 0} { break }
    global_connect
    detailed_placement
}
