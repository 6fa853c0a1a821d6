# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, SRAM array, channels, pins and taps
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
# SRAM array
# ============================================================================

set sram [$db findMaster $sram_master]
set sram_w [expr {double([$sram getWidth]) / $dbu}]
set sram_h [expr {double([$sram getHeight]) / $dbu}]

# East column keeps one halo from the core edge, so that its east pins
# escape through the halo rather than the die margin.
set column_x(1) [expr {floor(($core_x1 - $sram_halo - $sram_w - $core_x0) / $site_w) * $site_w + $core_x0}]
set column_x(0) [expr {floor(($column_x(1) - $sram_column_gap - $sram_w - $core_x0) / $site_w) * $site_w + $core_x0}]
set array_x0    $column_x(0)

# Channel heights from their shares of the free height, then each row moved
# so that its top edge lands on the routing grid.
set free_h [expr {$core_h - 4 * $sram_h}]
foreach name $channel_names share $channel_shares {
    set channel_h($name) [expr {$share * $free_h}]
}
set row_names {south read_1 middle read_0}
set y $core_y0
for {set row 1} {$row <= 4} {incr row} {
    set y [expr {$y + $channel_h([lindex $row_names [expr {$row - 1}]])}]
    set top [expr {$y + $sram_h}]
    set top [expr {round(($top - $sram_top_offset) / $sram_top_grid) * $sram_top_grid + $sram_top_offset}]
    set row_y($row) [expr {$top - $sram_h}]
    set y $top
}
if {$core_y1 - $y < 2 * $sram_halo} {
    stage_failed [format "north channel is %.1f um, under two halos" [expr {$core_y1 - $y}]]
}

# Bank b of stream s: stream 1 in rows 1 and 2, stream 0 in rows 3 and 4,
# banks 0 and 1 in the lower row of the pair, even banks in the west column.
array set row_orient $sram_row_orient
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    if {![regexp {u_line_buffer_([01])[./]u_bank([0-3])[./]u_macro$} [$inst getName] -> stream bank]} {
        stage_failed "SRAM [$inst getName] has no place in the array"
    }
    set row [expr {($stream == 1 ? 1 : 3) + $bank / 2}]
    set column [expr {$bank % 2}]
    $inst setOrient $row_orient($row)
    $inst setLocation [expr {round($column_x($column) * $dbu)}] [expr {round($row_y($row) * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst \
        [expr {round($sram_halo * $dbu)}] [expr {round($sram_halo * $dbu)}] \
        [expr {round($sram_halo * $dbu)}] [expr {round($sram_halo * $dbu)}]
    puts [format "sram: %-36s row %d column %d %s at (%.2f, %.2f)" \
        [$inst getName] $row $column $row_orient($row) $column_x($column) $row_y($row)]
    incr placed
}
if {$placed != 8} {
    stage_failed "found $placed SRAMs, expected 8"
}

# ============================================================================
# Channels
# ============================================================================

# Channel n lies between the top of row n and the bottom of row n+1.
set channel_y0(south)  $core_y0
set channel_y1(south)  $row_y(1)
set channel_y0(read_1) [expr {$row_y(1) + $sram_h}]
set channel_y1(read_1) $row_y(2)
set channel_y0(middle) [expr {$row_y(2) + $sram_h}]
set channel_y1(middle) $row_y(3)
set channel_y0(read_0) [expr {$row_y(3) + $sram_h}]
set channel_y1(read_0) $row_y(4)
set channel_y0(north)  [expr {$row_y(4) + $sram_h}]
set channel_y1(north)  $core_y1
set channel_x0 [expr {$array_x0 - $sram_halo}]

foreach name $channel_names {
    puts [format "channel: %-7s %.2f um high" $name [expr {$channel_y1($name) - $channel_y0($name)}]]
}

# Write channels: soft blockage beyond the open mouth
foreach name {south middle north} {
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($channel_x0 + $channel_mouth) * $dbu)}] [expr {round($channel_y0($name) * $dbu)}] \
        [expr {round($core_x1 * $dbu)}] [expr {round($channel_y1($name) * $dbu)}]]
    $blockage setSoft
}

# Read channels: a fence that admits only the bank mux and its register
foreach name {read_0 read_1} {
    set region [odb::dbRegion_create $block "channel_$name"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
        [expr {round($channel_x0 * $dbu)}] [expr {round($channel_y0($name) * $dbu)}] \
        [expr {round($core_x1 * $dbu)}] [expr {round($channel_y1($name) * $dbu)}]
    set group [odb::dbGroup_create $region "channel_$name"]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        foreach pattern $channel_logic($name) {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }

    # The bank mux itself has no register name. Its gates join the fence,
    # level by level back from the fenced registers, where every load of a
    # gate is already inside. Left outside, they were placed at the fence's
    # edge in the gap between the SRAM columns and overflowed the global
    # route there.
    for {set level 0} {$level < $channel_cone_levels} {incr level} {
        set added {}
        foreach member [$group getInsts] {
            foreach iterm [$member getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} { continue }
                    set inst [$driver getInst]
                    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [is_flop [$inst getMaster]]} { continue }
                    set inside 1
                    foreach output [$inst getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
                        if {[llength [[$output getNet] getBTerms]] > 0} { set inside 0 }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} { set inside 0 }
                        }
                    }
                    if {$inside} { lappend added $inst }
                }
            }
        }
        if {$added eq {}} { break }
        foreach inst [lsort -unique $added] {
            $group addInst $inst
            incr members
        }
    }
    puts "channel: $name fenced for $members cells"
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

# West edge: one band a lane, lane A0 at the north end. Each lane's clock
# and reset sit between the halves of its data bus.
set lane_band [expr {$core_h / 4.0}]
foreach lane {a0 a1 b0 b1} index {0 1 2 3} {
    set band_y1 [expr {$core_y1 - $index * $lane_band}]
    set band_y0 [expr {$band_y1 - $lane_band}]
    set data [bus_bits lane_${lane}_data]
    set_io_pin_constraint -group -order \
        -region [format "left:%.2f-%.2f" [expr {$band_y0 + $pin_group_inset}] [expr {$band_y1 - $pin_group_inset}]] \
        -pin_names [concat [lrange $data 0 39] lane_${lane}_rst_n lane_${lane}_clk [lrange $data 40 79]]
}

# North edge: each pixel port above its own SRAM column
foreach port {0 1} {
    set x0 [expr {$column_x($port) + $pin_group_inset}]
    set x1 [expr {$column_x($port) + $sram_w - $pin_group_inset}]
    set_io_pin_constraint -group -order -region [format "top:%.2f-%.2f" $x0 $x1] \
        -pin_names [concat [bus_bits pix${port}_rgb] pix${port}_de pix${port}_hs pix${port}_vs]
}

# South edge, west half: APB, then the test port east of it
set apb_x0  [expr {[lindex $apb_pin_span 0] * $die_width}]
set apb_x1  [expr {[lindex $apb_pin_span 1] * $die_width}]
set_io_pin_constraint -group -order -region [format "bottom:%.2f-%.2f" $apb_x0 $apb_x1] \
    -pin_names [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
        [bus_bits apb_paddr] [bus_bits apb_pwdata] [bus_bits apb_prdata]]

set test_x0 [expr {[lindex $test_pin_span 0] * $die_width}]
set test_x1 [expr {[lindex $test_pin_span 1] * $die_width}]
set_io_pin_constraint -group -order -region [format "bottom:%.2f-%.2f" $test_x0 $test_x1] \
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
