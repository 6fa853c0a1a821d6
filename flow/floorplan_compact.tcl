# ----------------------------------------------------------------------------
# floorplan_compact.tcl   Compact outline, SRAM rows, pins and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_kit
read_verilog $netlist_file
link_design $design_top
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Cell area counts every flop at the size of its scan twin, since the swap
# follows this stage.
set cell_area  0.0
set scan_area  0.0
set sram_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[is_flop $master]} {
        set twin [$db findMaster [scan_twin [$master getName]]]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
# The outline joined the limits at RTL freeze and is held, so the die is
# taken from the settings and the core is the die less core_margin on every
# side, trimmed to whole rows and sites.
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} { break }
}
set margin     $core_margin
set row_h      [expr {double([$site getHeight]) / $dbu}]
set site_w     [expr {double([$site getWidth]) / $dbu}]
lassign $die_size die_width die_height
set core_x0    [expr {ceil($margin / $site_w) * $site_w}]
set core_y0    [expr {ceil($margin / $row_h) * $row_h}]
set core_sites [expr {int(floor(($die_width - $core_x0 - $margin) / $site_w))}]
set core_rows  [expr {int(floor(($die_height - $core_y0 - $margin) / $row_h))}]
set core_x1    [expr {$core_x0 + $core_sites * $site_w}]
set core_y1    [expr {$core_y0 + $core_rows * $row_h}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

make_tracks

set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_w $core_h]
puts [format "area: cells %.0f um2, scan growth %.0f um2, SRAMs %.0f um2, utilization %.4f" \
    $cell_area $scan_area $sram_area [expr {($cell_area + $scan_area + $sram_area) / ($core_w * $core_h)}]]

# ============================================================================
# SRAM rows
# ============================================================================

set sram [$db findMaster $sram_master]
set sram_w [expr {double([$sram getWidth]) / $dbu}]
set sram_h [expr {double([$sram getHeight]) / $dbu}]

# Columns from the west, each after its strip or gap, on the site grid
set x $core_x0
for {set column 0} {$column < $sram_columns} {incr column} {
    set x [expr {$x + [lindex $sram_strip_widths $column]}]
    set column_x($column) [expr {round(($x - $core_x0) / $site_w) * $site_w + $core_x0}]
    set x [expr {$column_x($column) + $sram_w}]
}
set east_strip [expr {$core_x1 - $x}]
if {$east_strip < [lindex $sram_strip_widths end] - $site_w} {
    stage_failed [format "east strip is %.2f um" $east_strip]
}

# Each row's top edge lands 0.8 um above a multiple of 6.9 um, where the
# router reaches the SRAM pins.
proc grid_top {top} {
    global sram_top_grid sram_top_offset
    return [expr {round(($top - $sram_top_offset) / $sram_top_grid) * $sram_top_grid + $sram_top_offset}]
}
set row_y(south) [expr {[grid_top [expr {$core_y0 + $edge_channel + $sram_h}]] - $sram_h}]
set row_y(north) [expr {[grid_top [expr {$core_y1 - $edge_channel}]] - $sram_h}]
set band_y0 [expr {$row_y(south) + $sram_h}]
set band_y1 $row_y(north)
puts [format "band: %.2f to %.2f um, %.2f um high; edge channels %.2f and %.2f um" \
    $band_y0 $band_y1 [expr {$band_y1 - $band_y0}] [expr {$row_y(south) - $core_y0}] [expr {$core_y1 - $row_y(north) - $sram_h}]]

array set stream_columns $sram_stream_columns
array set row_orients $sram_orient
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    if {![regexp {u_line_buffer_([01])[./]u_bank([0-3])[./]u_macro$} [$inst getName] -> stream bank]} {
        stage_failed "SRAM [$inst getName] has no place in the array"
    }
    set row    [expr {$bank < 2 ? "south" : "north"}]
    set column [lindex $stream_columns($stream) [expr {$bank % 2}]]
    set orient [lindex $row_orients($row) $column]
    $inst setOrient $orient
    $inst setLocation [expr {round($column_x($column) * $dbu)}] [expr {round($row_y($row) * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst \
        [expr {round($sram_halo * $dbu)}] [expr {round($sram_halo * $dbu)}] \
        [expr {round($sram_halo * $dbu)}] [expr {round($sram_halo * $dbu)}]
    puts [format "sram: %-36s %s row column %d %-4s at (%.2f, %.2f)" \
        [$inst getName] $row $column $orient $column_x($column) $row_y($row)]
    incr placed
}
if {$placed != 8} {
    stage_failed "found $placed SRAMs, expected 8"
}

# ============================================================================
# Blockages
# ============================================================================

# The placer would fill the gaps and edge channels with logic, whose wires
# then crowd the SRAM pins. Soft blockages keep them for routing and repair.
proc soft_blockage {x0 y0 x1 y1} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
if {$sram_blockage} {
    foreach row {south north} {
        set y0 $row_y($row)
        set y1 [expr {$row_y($row) + $sram_h}]
        soft_blockage $core_x0 $y0 $column_x(0) $y1
        for {set column 1} {$column < $sram_columns} {incr column} {
            soft_blockage [expr {$column_x([expr {$column - 1}]) + $sram_w}] $y0 $column_x($column) $y1
        }
        soft_blockage [expr {$column_x([expr {$sram_columns - 1}]) + $sram_w}] $y0 $core_x1 $y1
    }
    soft_blockage $core_x0 $core_y0 $core_x1 $row_y(south)
    soft_blockage $core_x0 [expr {$row_y(north) + $sram_h}] $core_x1 $core_y1
}

# ============================================================================
# Pins
# ============================================================================

# Bits of a bus port, lowest first, as the netlist declares them
proc bus_bits {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $bus} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {$bits eq {}} { stage_failed "no port bits named $bus" }
    set names {}
    foreach item [lsort -integer -index 0 $bits] { lappend names [lindex $item 1] }
    return $names
}

# Centre of gap n, between columns n and n+1
proc gap_centre {gap} {
    global column_x sram_w
    return [expr {($column_x($gap) + $sram_w + $column_x([expr {$gap + 1}])) / 2.0}]
}

# West edge, beside the band: one stretch a lane, lane A0 at the north end.
# Each lane's clock and reset sit between the halves of its data bus.
set lane_band [expr {($band_y1 - $band_y0) / 4.0}]
foreach lane {a0 a1 b0 b1} index {0 1 2 3} {
    set stretch_y1 [expr {$band_y1 - $index * $lane_band}]
    set stretch_y0 [expr {$stretch_y1 - $lane_band}]
    set data [bus_bits lane_${lane}_data]
    set_io_pin_constraint -group -order \
        -region [format "left:%.2f-%.2f" [expr {$stretch_y0 + $pin_group_inset}] [expr {$stretch_y1 - $pin_group_inset}]] \
        -pin_names [concat [lrange $data 0 39] lane_${lane}_rst_n lane_${lane}_clk [lrange $data 40 79]]
}

# North edge: each pixel port above the gap that leads to its stream's banks
foreach port {0 1} gap $pixel_pin_gaps {
    set x [gap_centre $gap]
    set_io_pin_constraint -group -order \
        -region [format "top:%.2f-%.2f" [expr {$x - $pixel_pin_width / 2}] [expr {$x + $pixel_pin_width / 2}]] \
        -pin_names [concat [bus_bits pix${port}_rgb] pix${port}_de pix${port}_hs pix${port}_vs]
}

# South edge: APB under the first gap, the test port under the third
set x [gap_centre $apb_pin_gap]
set_io_pin_constraint -group -order \
    -region [format "bottom:%.2f-%.2f" [expr {$x - $apb_pin_width / 2}] [expr {$x + $apb_pin_width / 2}]] \
    -pin_names [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
        [bus_bits apb_paddr] [bus_bits apb_pwdata] [bus_bits apb_prdata]]

set x [gap_centre $test_pin_gap]
set_io_pin_constraint -group -order \
    -region [format "bottom:%.2f-%.2f" [expr {$x - $test_pin_width / 2}] [expr {$x + $test_pin_width / 2}]] \
    -pin_names [concat scan_clk scan_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]

# South-east corner: core clock and reset at the corner, the frequency word
# just west of them
set corner_x1 [expr {$die_width - $pin_corner_keepout}]
set_io_pin_constraint -group -order -region [format "bottom:%.2f-%.2f" [expr {$corner_x1 - $corner_pin_span}] $corner_x1] \
    -pin_names [concat [bus_bits freq_word] freq_strobe core_rst_n core_clk]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Rows, taps and supplies
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ============================================================================
# Clock muxes
# ============================================================================

# Each clock mux is fixed at the first free site of the row beside its clock
# pin, so that the clock enters its tree at the edge and no long wire lies
# ahead of the first buffer.
set row_boxes {}
foreach row [$block getRows] {
    lappend row_boxes $row
}
foreach {domain port} {core core_clk pclk pclk lane_a0 lane_a0_clk lane_a1 lane_a1_clk lane_b0 lane_b0_clk lane_b1 lane_b1_clk} {
    set mux [$block findInst "u_clock_mux_${domain}.u_mux"]
    if {$mux eq "NULL"} {
        stage_failed "clock mux of $domain not found"
    }
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]

    set best_row ""
    foreach row $row_boxes {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) + max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax])}]
        if {$best_row eq "" || $distance < $best_distance} {
            set best_row $row
            set best_distance $distance
        }
    }
    set row_box [$best_row getBBox]
    set site_dbu [expr {round($site_w * $dbu)}]
    set width [[$mux getMaster] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_dbu) * $site_dbu}]

    # Step away from the pin until the mux clears the tap cells of the row.
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMin] == [$row_box yMin]} {
            lappend taken [$box xMin] [$box xMax]
        }
    }
    set step [expr {$pin_x < ([$row_box xMin] + [$row_box xMax]) / 2 ? $site_dbu : -$site_dbu}]
    for {set tries 0} {$tries < 200} {incr tries} {
        set clear 1
        foreach {left right} $taken {
            if {$x < $right && $left < $x + $width} { set clear 0; break }
        }
        if {$clear} { break }
        incr x $step
    }
    $mux setOrient [$best_row getOrient]
    $mux setLocation $x [$row_box yMin]
    $mux setPlacementStatus FIRM
    puts [format "clock: mux of %-8s fixed at (%.2f, %.2f)" $domain [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
}

connect_supplies
check_stage floorplan
save_stage floorplan 1
