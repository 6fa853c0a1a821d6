# ----------------------------------------------------------------------------
# cts.tcl   Clock trees, scan clock balance and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

load_stage $cts_start_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] clock_common.tcl]

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port gets a buffer of its own before hold repair, which
# then pads behind it rather than hanging delay cells on the port's net.
# The command leaves out inputs under case analysis (scan_mode), which get
# theirs here. Clock inputs keep their clock mux as the first cell. The
# buffers are kept out of later repairs, which took some away again.
set cells_before [lmap inst [$block getInsts] { $inst getName }]
buffer_ports -inputs -outputs

set clock_ports [concat [lmap clock [all_clocks] { get_name $clock }] scan_clk]
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} { continue }
    set loads [$net getITerms]
    if {[llength $loads] == 0} { continue }
    if {[llength $loads] == 1 && [is_clock_repeater [[[lindex $loads 0] getInst] getMaster]]} {
        lappend port_cells [[[lindex $loads 0] getInst] getName]
        continue
    }
    set name [plain_name [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $scan_port_buffer \
        -buffer_name port_buffer_$name -net_name port_buffered_$name
    puts "port: $name buffered"
}

# The buffer on scan_clk is left free, since the scan clock run below
# replaces it.
set cells_before [lsort $cells_before]
foreach inst [$block getInsts] {
    if {[lsearch -sorted $cells_before [$inst getName]] < 0} {
        lappend port_cells [$inst getName]
    }
}
set scan_clock_net [[$block findBTerm scan_clk] getNet]
foreach name [lsort -unique $port_cells] {
    if {[[[$block findInst $name] findITerm A] getNet] eq $scan_clock_net} { continue }
    set_dont_touch [get_cells [plain_name $name]]
}

# ============================================================================
# SRAM output buffers
# ============================================================================

# The SRAM's outputs may drive 0.03 pF, about 150 um of wire. Repair at
# placement met that, but the routed nets to the bank mux broke it by a
# third. Each output gets a buffer of its own just outside the halo, in
# front of its pin, which no later repair may take away. A buffer in a read
# channel joins the channel's fence, or legalization would move it out.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
        set pin_box [$iterm getBBox]
        set x [expr {[$pin_box xCenter] / double($dbu)}]
        set y [expr {[$pin_box yCenter] / double($dbu)}]
        set step [expr {$sram_halo + 2.0}]
        set sides [list \
            [expr {$x - [$box xMin] / double($dbu)}] [list [expr {[$box xMin] / double($dbu) - $step}] $y] \
            [expr {[$box xMax] / double($dbu) - $x}] [list [expr {[$box xMax] / double($dbu) + $step}] $y] \
            [expr {$y - [$box yMin] / double($dbu)}] [list $x [expr {[$box yMin] / double($dbu) - $step}]] \
            [expr {[$box yMax] / double($dbu) - $y}] [list $x [expr {[$box yMax] / double($dbu) + $step}]]]
        set best ""
        foreach {distance point} $sides {
            if {$best eq "" || $distance < $best} {
                set best $distance
                set location $point
            }
        }
        set name "sram_buffer_[$inst getId]_[[$iterm getMTerm] getName]"
        set name [string map {[ _ ] {}} $name]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $sram_output_buffer \
            -location $location -buffer_name $name -net_name ${name}_out]
        set_dont_touch $buffer
        join_fence [$block findInst [get_full_name $buffer]] {*}$location
        incr sram_buffers
    }
}
puts "sram: $sram_buffers output buffers placed"
global_connect
detailed_placement

source [file join [file dirname [info script]] core_clock.tcl]

# ============================================================================
# Scan clock
# ============================================================================

# The buffers that repair put on scan_clk are taken out, and the port
# feeds each clock mux through a run of its own.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_inputs {}
set dead {}
set pending [list $scan_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^u_clock_mux_([a-z0-9_]+)[./]u_mux$} [$inst getName] -> domain] && [[$iterm getMTerm] getName] eq "A1"} {
            lappend scan_inputs $domain $iterm
        } elseif {[is_clock_repeater [$inst getMaster]]} {
            lappend dead $inst
            lappend pending [output_net $inst]
        } else {
            stage_failed "scan_clk reaches [$inst getName], which is neither a repeater nor a clock mux"
        }
    }
}
foreach inst $dead {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    if {$output ne $scan_net} { odb::dbNet_destroy $output }
}
if {[llength $scan_inputs] != 12} {
    stage_failed "scan_clk reaches [expr {[llength $scan_inputs] / 2}] clock muxes, expected 6"
}

set port_box [[lindex [$scan_port getBPins] 0] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]
set scan_root [add_buffer scan_clock_root $clock_buffer $port_x $port_y $scan_net]
foreach {domain iterm} $scan_inputs {
    $iterm disconnect
    lassign [inst_point [$iterm getInst]] x y
    $iterm connect [add_run scan_clock_$domain $clock_buffer $port_x $port_y $x $y $scan_stage_length $scan_root]
    set scan_input($domain) $iterm
}
global_connect
detailed_placement

# ============================================================================
# Modes and corners
# ============================================================================

# Register clock pins of each domain, named while func still has its clocks
foreach {domain clock} {core core_clk lane_a0 lane_a0_clk lane_a1 lane_a1_clk
                        lane_b0 lane_b0_clk lane_b1 lane_b1_clk pclk pclk} {
    set domain_pins($domain) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {![string match *u_macro/* $name]} { lappend domain_pins($domain) $name }
    }
}

load_scenes

# ============================================================================
# Scan clock padding
# ============================================================================

# In shift every register is a scan_clk sink. Each domain's registers must
# arrive within 1.0 ns of the mean of all, so the runs to the muxes of the
# shallow domains are padded up to the deepest one, the core clock.
set_mode shift
for {set round 1} {$round <= $scan_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    foreach domain [array names scan_input] {
        set latency($domain) [mean_arrival $domain_pins($domain) shift_ss]
        set latest [expr {max($latest, $latency($domain))}]
    }
    set added 0
    foreach domain [lsort [array names scan_input]] {
        set pads [expr {int(floor(($latest - $latency($domain)) / $scan_pad_delay))}]
        add_pads scan_pad_${domain}_$round $scan_pad_buffer $scan_input($domain) $pads
        incr added $pads
        puts [format "scan clock: round %d %-8s mean %.3f ns, %d pads" $round $domain $latency($domain) $pads]
    }
    if {$added == 0} { break }
    global_connect
    detailed_placement
}
set_mode func

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
set cells_before_repair [instance_names]
repair_timing -setup -setup_margin $setup_margin
if {[info exists capture_sdc_file]} {
    for {set round 1} {$round <= 3 && [pad_gray_buses [gray_margin $hold_margin]] > 0} {incr round} {
        estimate_parasitics -placement
    }
}
repair_timing -hold -hold_margin $hold_margin
global_connect
join_new_cells_to_fences $cells_before_repair
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set notes {}
foreach mode {func shift} {
    set_mode $mode
    foreach corner {ss ff} {
        set means {}
        foreach domain [lsort [array names domain_pins]] {
            set mean [mean_arrival $domain_pins($domain) ${mode}_$corner]
            lappend means $mean
            lappend notes "latency_${mode}_${corner}_$domain" [format %.3f $mean]
        }
        lappend notes "latency_${mode}_${corner}_spread" \
            [format %.3f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    }
}
set_mode func
write_stage_report cts $notes

check_timed_stage cts
save_stage cts 1
