# ----------------------------------------------------------------------------
# spare_cells.tcl   Spare cell clusters on a grid over the logic
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The spare settings are read from their own file until the block's
# settings take them in.
if {![info exists spare_prefix]} {
    source [file join [file dirname [info script]] spare_settings.tcl]
}

load_stage scan_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} {
        stage_failed "[$inst getName] exists already"
    }
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} \
        || [regexp {__(decap|fill|tap)} [$master getName]]}]
}

# ============================================================================
# Rows and keep-outs
# ============================================================================

# SRAMs with their halos and hard blockages hold no cells. Soft blockages
# hold no logic either, but the placer may still put a cell there.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [is_physical [$inst getMaster]]} { continue }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
set soft_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc site_after {x origin} {
    global site_width
    return [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
}

set site_width 0
set row_height 0
set row_count  0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set row_count [expr {max($row_count, $index + 1)}]
    set row_y($index) [$box yMin]
    set row_orient($index) [$row getOrient]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} { continue }
        set cut {}
        foreach piece $pieces {
            lassign $piece a b
            if {$x1 <= $a || $x0 >= $b} { lappend cut $piece; continue }
            if {$x0 > $a} { lappend cut [list $a $x0] }
            if {$x1 < $b} { lappend cut [list $x1 $b] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece a b
        set a [site_after $a [$box xMin]]
        set b [expr {$b - ($b - [$box xMin]) % $site_width}]
        if {$b > $a} { lappend row_spans($index) [list $a $b [$box xMin]] }
    }
    if {![info exists row_taken($index)]} { set row_taken($index) {} }
}
if {$row_count == 0} {
    stage_failed "the block has no rows"
}

# First free place of the given width in a row, between lo and hi
proc free_place {index lo hi width} {
    global row_spans row_taken
    if {![info exists row_spans($index)]} { return "" }
    foreach span $row_spans($index) {
        lassign $span x0 x1 origin
        set x [site_after [expr {max($lo, $x0)}] $origin]
        set end [expr {min($hi, $x1)}]
        while {$x + $width <= $end} {
            set clash ""
            foreach {a b} $row_taken($index) {
                if {$x < $b && $a < $x + $width} { set clash $b; break }
            }
            if {$clash eq ""} { return $x }
            set x [site_after $clash $origin]
        }
    }
    return ""
}

proc in_row {x y} {
    global row_spans row_count row_height core
    set index [expr {($y - [$core yMin]) / $row_height}]
    if {$index < 0 || $index >= $row_count || ![info exists row_spans($index)]} { return 0 }
    foreach span $row_spans($index) {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}

# ============================================================================
# Density bins
# ============================================================================

set bin    [expr {round($spare_bin * $dbu)}]
set bins_x [expr {([$core dx] + $bin - 1) / $bin}]
set bins_y [expr {([$core dy] + $bin - 1) / $bin}]
for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
        set free($i,$j) 0.0
        set used($i,$j) 0.0
        set soft($i,$j) 0
    }
}

proc bin_of {x y} {
    global core bin bins_x bins_y
    set i [expr {min(max(($x - [$core xMin]) / $bin, 0), $bins_x - 1)}]
    set j [expr {min(max(($y - [$core yMin]) / $bin, 0), $bins_y - 1)}]
    return "$i,$j"
}

proc bin_centre {key} {
    global core bin
    lassign [split $key ,] i j
    return [list [expr {[$core xMin] + $i * $bin + $bin / 2}] [expr {[$core yMin] + $j * $bin + $bin / 2}]]
}

foreach index [array names row_spans] {
    set j [lindex [split [bin_of [$core xMin] [expr {$row_y($index) + $row_height / 2}]] ,] 1]
    foreach span $row_spans($index) {
        lassign $span x0 x1
        for {set i [expr {($x0 - [$core xMin]) / $bin}]} {$i < $bins_x} {incr i} {
            set left  [expr {[$core xMin] + $i * $bin}]
            set right [expr {$left + $bin}]
            if {$left >= $x1} { break }
            set overlap [expr {min($x1, $right) - max($x0, $left)}]
            set free($i,$j) [expr {$free($i,$j) + double($overlap) * $row_height}]
        }
    }
}
foreach key [array names soft] {
    lassign [bin_centre $key] x y
    foreach box $soft_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set soft($key) 1 }
    }
}

# Global placement leaves some cells over the SRAMs. Legalization moves each
# to the nearest edge of its keep-out that has rows, so that is where the
# cell is counted and measured.
proc landing {x y} {
    global keepouts row_height
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
        set ranked {}
        foreach point [list [list [expr {$x0 - $row_height}] $y] [list [expr {$x1 + $row_height}] $y] \
                [list $x [expr {$y0 - $row_height}]] [list $x [expr {$y1 + $row_height}]]] {
            lappend ranked [list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] $point]
        }
        foreach entry [lsort -real -index 0 $ranked] {
            if {[in_row {*}[lindex $entry 1]]} { return [lindex $entry 1] }
        }
        return ""
    }
    return [list $x $y]
}

set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isFixed]} {
        set key [bin_of [$box xCenter] [$box yCenter]]
        set free($key) [expr {max(0.0, $free($key) - $area)}]
        set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
        lappend row_taken($index) [$box xMin] [$box xMax]
    }
    if {[is_physical $master]} { continue }
    incr logic_cells
    set point [landing [$box xCenter] [$box yCenter]]
    if {$point eq ""} { continue }
    set key [bin_of {*}$point]
    set holds_logic($key) 1
    if {![$inst isFixed]} {
        set used($key) [expr {$used($key) + $area}]
    }
}

# ============================================================================
# Mix
# ============================================================================

set patch_total 0
set functions {}
foreach {function count} $spare_patch_cells {
    incr patch_total $count
    if {$count > 0} { lappend functions $function }
}
set basic_functions {}
foreach function $functions {
    if {![dict exists $spare_masters $function]} {
        stage_failed "no spare master for $function"
    }
    if {[dict get $spare_patch_cells $function] >= $spare_minimum_share * $patch_total} {
        lappend basic_functions $function
    }
}
if {[$db findMaster $spare_tie_master] eq "NULL"} {
    stage_failed "tie master $spare_tie_master not found"
}
set spare_target [expr {round($spare_share * $logic_cells)}]

# Each cluster holds its share of the target, split in the patch's
# proportions by largest remainder, with one cell at least of each basic
# function.
proc cluster_mix {clusters} {
    global spare_patch_cells spare_target functions basic_functions patch_total
    set size [expr {max(int(ceil(double($spare_target) / $clusters)), [llength $basic_functions])}]
    foreach function $functions {
        set ideal($function) [expr {double([dict get $spare_patch_cells $function]) * $size / $patch_total}]
        set least($function) [expr {$function in $basic_functions ? 1 : 0}]
        set take($function) [expr {max($least($function), int(floor($ideal($function))))}]
    }
    while {1} {
        set total 0
        foreach function $functions { incr total $take($function) }
        if {$total == $size} { break }
        set pick ""
        foreach function $functions {
            set gap [expr {$ideal($function) - $take($function)}]
            if {$total > $size} {
                if {$take($function) <= $least($function)} { continue }
                set gap [expr {-$gap}]
            }
            if {$pick eq "" || $gap > $best} { set pick $function; set best $gap }
        }
        incr take($pick) [expr {$total > $size ? -1 : 1}]
    }
    set mix {}
    foreach function $functions {
        if {$take($function) > 0} { lappend mix $function $take($function) }
    }
    return $mix
}

proc mix_area {mix} {
    global spare_masters spare_tie_master db
    set area [expr {double([[$db findMaster $spare_tie_master] getWidth])}]
    foreach {function count} $mix {
        set master [$db findMaster [lindex [dict get $spare_masters $function] 0]]
        set area [expr {$area + $count * double([$master getWidth])}]
    }
    return $area
}

# ============================================================================
# Grid
# ============================================================================

# Tiles of at most the pitch on a side, each with a cluster at the free bin
# nearest its centre. No point of a tile is then further than half its
# diagonal from that centre.
set pitch    [expr {sqrt(2.0) * ($spare_reach - $spare_allowance) * $dbu}]
set tiles_x  [expr {int(ceil([$core dx] / $pitch))}]
set tiles_y  [expr {int(ceil([$core dy] / $pitch))}]
set tile_w   [expr {double([$core dx]) / $tiles_x}]
set tile_h   [expr {double([$core dy]) / $tiles_y}]
set bin_area [expr {double($bin) * $bin}]
set cover    [expr {($spare_reach - $spare_allowance) * $dbu}]

# Every bin with free rows must lie within the cover, in the soft blockages
# too. Repair and tree buffers are placed there after this stage, and with
# the blocked strips left out 52 routed cells lay over 150 um from a cluster.
set logic_bins {}
foreach key [array names free] {
    if {$free($key) > 0} { lappend logic_bins $key }
}
set logic_tiles 0
for {set i 0} {$i < $tiles_x} {incr i} {
    for {set j 0} {$j < $tiles_y} {incr j} { set tile_logic($i,$j) 0 }
}
foreach key $logic_bins {
    lassign [split $key ,] i j
    set tile_key "[expr {int($i * $bin / $tile_w)}],[expr {int($j * $bin / $tile_h)}]"
    if {[info exists tile_logic($tile_key)] && !$tile_logic($tile_key)} {
        set tile_logic($tile_key) 1
        incr logic_tiles
    }
}
set cluster_area [expr {[mix_area [cluster_mix [expr {max($logic_tiles, 1)}]]] * $row_height}]

# Nearest bin to a point, within a box, that takes a cluster
proc find_spot {x y x0 y0 x1 y1 allow_soft {limit ""}} {
    global bin bins_x bins_y core free used soft bin_area cluster_area spare_bin_density
    set i0 [expr {max(0, int(($x0 - [$core xMin]) / $bin))}]
    set j0 [expr {max(0, int(($y0 - [$core yMin]) / $bin))}]
    set i1 [expr {min($bins_x - 1, int(($x1 - [$core xMin]) / $bin))}]
    set j1 [expr {min($bins_y - 1, int(($y1 - [$core yMin]) / $bin))}]
    set ranked {}
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            lassign [bin_centre "$i,$j"] bx by
            if {$bx < $x0 || $bx > $x1 || $by < $y0 || $by > $y1} { continue }
            set distance [expr {hypot($bx - $x, $by - $y)}]
            if {$limit ne "" && $distance > $limit} { continue }
            lappend ranked [list $distance "$i,$j"]
        }
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set key [lindex $entry 1]
        if {$soft($key) && !$allow_soft} { continue }
        if {$free($key) < 0.5 * $bin_area} { continue }
        if {($used($key) + $cluster_area) / $free($key) > $spare_bin_density} { continue }
        lassign [bin_centre $key] bx by
        if {![in_row $bx $by]} { continue }
        set used($key) [expr {$used($key) + $cluster_area}]
        return [list $bx $by]
    }
    return ""
}

set spots {}
set grid_spots 0
for {set j 0} {$j < $tiles_y} {incr j} {
    for {set i 0} {$i < $tiles_x} {incr i} {
        set x0 [expr {[$core xMin] + $i * $tile_w}]
        set y0 [expr {[$core yMin] + $j * $tile_h}]
        set spot [find_spot [expr {$x0 + $tile_w / 2}] [expr {$y0 + $tile_h / 2}] \
            $x0 $y0 [expr {$x0 + $tile_w}] [expr {$y0 + $tile_h}] 0]
        if {$spot ne ""} {
            lappend spots [list {*}$spot grid]
            incr grid_spots
        }
    }
}

# ============================================================================
# Coverage
# ============================================================================

# Where a tile's cluster had to move off its centre, or a tile had no room,
# the logic bin furthest from every cluster gets a cluster of its own, in a
# soft blockage too if that is nearest.
proc nearest_spot {x y} {
    global spots
    set best ""
    foreach spot $spots {
        set distance [expr {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

foreach key $logic_bins {
    lassign [bin_centre $key] x y
    set reach($key) [nearest_spot $x $y]
}
set added_spots 0
while {1} {
    set worst ""
    foreach key $logic_bins {
        if {$worst eq "" || $reach($key) > $reach($worst)} { set worst $key }
    }
    if {$worst eq "" || $reach($worst) <= $cover} { break }
    lassign [bin_centre $worst] x y
    set spot [find_spot $x $y [expr {$x - $cover}] [expr {$y - $cover}] \
        [expr {$x + $cover}] [expr {$y + $cover}] 1 $cover]
    if {$spot eq ""} {
        stage_failed [format "no room for a spare cluster within %.0f um of (%.1f, %.1f)" \
            [expr {$cover / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lappend spots [list {*}$spot added]
    incr added_spots
    lassign $spot sx sy
    foreach key $logic_bins {
        lassign [bin_centre $key] bx by
        set reach($key) [expr {min($reach($key), hypot($bx - $sx, $by - $sy))}]
    }
}

set clusters [llength $spots]
if {$clusters == 0} {
    stage_failed "no room for any spare cluster"
}
set mix [cluster_mix $clusters]

# ============================================================================
# Flop clocks
# ============================================================================

# A spare flop with a tied clock is an unclocked register to the timing
# checks, so each takes the clock net of the register nearest its cluster.
# On the root of core_clk instead, spares far from its sinks stretched the
# trees of their taps by up to 1.5 ns in the trial tree. A cluster with no
# register within the reach takes gates in place of its flops, since a
# change there has no clock to join.
#
# Only registers on the free core clock net lend it. On the lane clocks the
# spare flops far from a lane's front end added a level to its tree, and
# lane A1's latest sink rose from 2.66 to 3.10 ns against its 3.0 ns.
set spare_clock_mux [$block findInst $spare_clock_source]
if {$spare_clock_mux eq "NULL"} {
    stage_failed "clock source $spare_clock_source not found"
}
set spare_clock_net ""
foreach iterm [$spare_clock_mux getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set spare_clock_net [$iterm getNet] }
}
if {$spare_clock_net eq ""} {
    stage_failed "clock source $spare_clock_source drives no net"
}
set register_bucket [expr {round($spare_reach * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { continue }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $spare_clock_net} { continue }
    set box [$inst getBBox]
    set point [landing [$box xCenter] [$box yCenter]]
    if {$point eq ""} { continue }
    lassign $point x y
    lappend registers([expr {$x / $register_bucket}],[expr {$y / $register_bucket}]) $x $y [$clock_pin getNet]
}
if {[array size registers] == 0} {
    stage_failed "no register with a clock to give the spare flops"
}

proc nearest_clock {x y} {
    global registers register_bucket
    set i [expr {$x / $register_bucket}]
    set j [expr {$y / $register_bucket}]
    for {set ring 1} {1} {incr ring} {
        set best ""
        for {set di -$ring} {$di <= $ring} {incr di} {
            for {set dj -$ring} {$dj <= $ring} {incr dj} {
                if {![info exists registers([expr {$i + $di}],[expr {$j + $dj}])]} { continue }
                foreach {rx ry net} $registers([expr {$i + $di}],[expr {$j + $dj}]) {
                    set distance [expr {hypot($rx - $x, $ry - $y)}]
                    if {$best eq "" || $distance < $best} { set best $distance; set clock $net }
                }
            }
        }
        # Registers outside the searched square lie a ring or more away.
        if {$best ne "" && $best <= $ring * $register_bucket} { return [list $clock $best] }
    }
}

# ============================================================================
# Clusters
# ============================================================================

set tie_master [$db findMaster $spare_tie_master]
set row_length [expr {round($spare_row_length * $dbu)}]

# Rows nearest the spot first, alternately above and below
proc spot_rows {y} {
    global core row_height row_count spare_row_count
    set first [expr {min(max(($y - [$core yMin]) / $row_height, 0), $row_count - 1)}]
    set rows [list $first]
    for {set step 1} {[llength $rows] < $spare_row_count && $step < $row_count} {incr step} {
        foreach index [list [expr {$first + $step}] [expr {$first - $step}]] {
            if {$index >= 0 && $index < $row_count && [llength $rows] < $spare_row_count} {
                lappend rows $index
            }
        }
    }
    return $rows
}

# The tie is padded by a site on each side, as legalization pads it.
proc place_spare {inst rows lo hi padding} {
    global row_taken row_y row_orient site_width dbu
    set width [expr {[[$inst getMaster] getWidth] + 2 * $padding * $site_width}]
    foreach index $rows {
        set x [free_place $index $lo $hi $width]
        if {$x eq ""} { continue }
        lappend row_taken($index) $x [expr {$x + $width}]
        $inst setOrient $row_orient($index)
        $inst setLocation [expr {$x + $padding * $site_width}] $row_y($index)
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        join_fence $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
        return 1
    }
    return 0
}

set report_file [open $build_dir/spare_cells.rpt w]
puts $report_file [format "%-8s %-6s %10s %10s %6s  %s" cluster kind x_um y_um cells masters]
set spare_count 0
set flop_count 0
set clock_farthest 0.0
set unclocked_clusters 0
set cluster_x {}
set cluster_y {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    lassign [lindex $spots $cluster] x y kind
    lassign [nearest_clock $x $y] clock_net clock_distance
    set clocked [expr {$clock_distance <= $spare_reach * $dbu}]
    if {$clocked} {
        set clock_farthest [expr {max($clock_farthest, $clock_distance)}]
    } else {
        incr unclocked_clusters
    }
    set rows [spot_rows $y]
    set lo [expr {$x - $row_length / 2}]
    set hi [expr {$x + $row_length / 2}]

    # Every input but a flop's clock is tied low, so a spare flop is held in
    # reset. The tie's HI pin is left for the inputs of a later change.
    set tie [odb::dbInst_create $block $tie_master ${spare_prefix}_${cluster}_tie]
    set low [odb::dbNet_create $block ${spare_prefix}_${cluster}_low]
    [$tie findITerm LO] connect $low
    set members [list $tie]
    set names {}
    set number 0
    set cluster_mix $mix
    if {!$clocked && [dict exists $mix flop]} {
        dict unset cluster_mix flop
        dict incr cluster_mix gate [dict get $mix flop]
    }
    foreach {function count} $cluster_mix {
        set choices [dict get $spare_masters $function]
        for {set slot 0} {$slot < $count} {incr slot} {
            set master_name [lindex $choices [expr {($cluster * $count + $slot) % [llength $choices]}]]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                stage_failed "master $master_name not found"
            }
            set inst [odb::dbInst_create $block $master ${spare_prefix}_${cluster}_${number}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} { continue }
                if {$function eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            if {$function ne "flop"} {
                $inst setDoNotTouch 1
            } else {
                incr flop_count
            }
            lappend members $inst
            lappend names [string map {sky130_fd_sc_hd__ {}} $master_name]
            incr number
            incr spare_count
        }
    }
    $tie setDoNotTouch 1

    set x_sum 0.0
    set y_sum 0.0
    foreach inst [concat [lrange $members 1 end] [list $tie]] {
        set padding [expr {$inst eq $tie ? 1 : 0}]
        if {![place_spare $inst $rows $lo $hi $padding] && ![place_spare $inst $rows \
                [expr {$lo - $row_length}] [expr {$hi + $row_length}] $padding]} {
            stage_failed [format "spare cluster %d has no room near (%.1f, %.1f)" \
                $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        set box [$inst getBBox]
        set x_sum [expr {$x_sum + [$box xCenter]}]
        set y_sum [expr {$y_sum + [$box yCenter]}]
    }
    lappend cluster_x [expr {$x_sum / [llength $members]}]
    lappend cluster_y [expr {$y_sum / [llength $members]}]
    puts $report_file [format "%-8d %-6s %10.2f %10.2f %6d  %s" $cluster $kind \
        [expr {[lindex $cluster_x end] / $dbu}] [expr {[lindex $cluster_y end] / $dbu}] \
        [llength $members] [join $names " "]]
}

# ============================================================================
# Reach of every logic cell
# ============================================================================

# Clusters are hashed in buckets of the reach, so a cluster within reach of
# a cell lies in the cell's bucket or a neighbour.
set bucket [expr {$spare_reach * $dbu}]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set cx [lindex $cluster_x $cluster]
    set cy [lindex $cluster_y $cluster]
    lappend bucket_of([expr {int($cx / $bucket)}],[expr {int($cy / $bucket)}]) $cx $cy
}
set farthest 0.0
set farthest_cell ""
set unmeasured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master] || ![$inst isPlaced]} { continue }
    if {[string match "${spare_prefix}_*" [$inst getName]]} { continue }
    set box [$inst getBBox]
    set point [landing [$box xCenter] [$box yCenter]]
    if {$point eq ""} {
        incr unmeasured
        continue
    }
    lassign $point x y
    set i [expr {int($x / $bucket)}]
    set j [expr {int($y / $bucket)}]
    set best ""
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key "[expr {$i + $di}],[expr {$j + $dj}]"
            if {![info exists bucket_of($key)]} { continue }
            foreach {cx cy} $bucket_of($key) {
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$best eq "" || $distance < $best} { set best $distance }
            }
        }
    }
    if {$best eq ""} {
        foreach cx $cluster_x cy $cluster_y {
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
    }
    if {$best > $farthest} {
        set farthest $best
        set farthest_cell [$inst getName]
    }
}

# ============================================================================
# Report
# ============================================================================

set mix_text {}
foreach {function count} $mix { lappend mix_text "$count $function[expr {$count == 1 ? {} : {s}}]" }
set summary [list \
    [format "logic cells        %d" $logic_cells] \
    [format "spare target       %d (%.2f%%)" $spare_target [expr {100.0 * $spare_share}]] \
    [format "spares             %d (%.2f%%), %d flops, and %d ties" $spare_count \
        [expr {100.0 * $spare_count / $logic_cells}] $flop_count $clusters] \
    [format "clusters           %d (%d on the grid, %d added for coverage)" $clusters $grid_spots $added_spots] \
    [format "each cluster       %s and a tie" [join $mix_text ", "]] \
    [format "grid               %d by %d tiles of %.1f by %.1f um, %d with rows" \
        $tiles_x $tiles_y [expr {$tile_w / $dbu}] [expr {$tile_h / $dbu}] $logic_tiles] \
    [format "flop clocks        from the nearest register, at most %.1f um away" [expr {$clock_farthest / $dbu}]] \
    [format "without a flop     %d clusters, no register within the reach, with gates for the flops" $unclocked_clusters] \
    [format "farthest cell      %.1f um (%s), reach %.1f um" [expr {$farthest / $dbu}] $farthest_cell $spare_reach] \
    [format "unmeasured         %d cells in keep-outs with no row beside them" $unmeasured]]
puts $report_file ""
foreach line $summary {
    puts $report_file $line
    puts "spares: $line"
}
close $report_file

if {$farthest > $spare_reach * $dbu} {
    stage_failed [format "%s lies %.1f um from its nearest spare cluster" $farthest_cell [expr {$farthest / $dbu}]]
}

global_connect
check_stage spare_cells
save_stage spare_cells 1
