# ----------------------------------------------------------------------------
# clock_gate_drive.tcl   Clock gate and late sink driver sizing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

# ============================================================================
# Timing queries
# ============================================================================

proc scene_slew {pin scene} {
    with_output_to_variable text {report_slews -digits 6 -scenes $scene $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        stage_failed "no slew at [get_full_name $pin] in $scene"
    }
    return [expr {max($rise, $fall)}]
}

proc scene_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -digits 6 -scene $scene $pin}
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        stage_failed "no $clock arrival at [get_full_name $pin] in $scene"
    }
    return $late
}

proc pin_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return "NULL"
}

proc iterm_pin {iterm} {
    return [timing_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock gate clock pins and the clock's sinks, as database terminals
proc clock_gate_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate [$inst getMaster]]} { lappend pins [$inst findITerm CLK] }
    }
    return $pins
}

proc clock_sink_pins {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lassign [split [get_full_name $pin] /] inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} { stage_failed "sink [get_full_name $pin] not found in the database" }
        lappend pins [$inst findITerm $mterm_name]
    }
    return $pins
}

# Worst slew of a set of pins, latest and mean arrival and skew of the sinks
proc clock_figures {gate_pins sink_pins slew_scene insertion_scene clock} {
    set gate_worst 0.0
    foreach iterm $gate_pins {
        set gate_worst [expr {max($gate_worst, [scene_slew [iterm_pin $iterm] $slew_scene])}]
    }
    set register_worst 0.0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_property $pin instance] is_memory]} { continue }
        set register_worst [expr {max($register_worst, [scene_slew $pin $slew_scene])}]
    }
    set arrivals [lmap iterm $sink_pins { scene_arrival [iterm_pin $iterm] $insertion_scene $clock }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $gate_worst $register_worst $mean $latest [expr {$latest - $earliest}]]
}

# ============================================================================
# Sizes and room
# ============================================================================

# Sizes of the driver's own family (clkbuf, clkinv, buf, inv) above its
# present one, smallest first, leaving out the cells that the flow may not use
proc larger_sizes {master_name} {
    global dont_use_cells
    if {![regexp {^(.*__)(clkbuf|clkinv|buf|inv)_([0-9]+)$} $master_name -> prefix family size]} {
        return {}
    }
    set sizes {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {![regexp "^${prefix}${family}_(\[0-9\]+)\$" $name -> other] || $other <= $size} { continue }
            set usable 1
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} { set usable 0 }
            }
            if {$usable} { lappend sizes [list $other $name] }
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] { lindex $entry 1 }]
}

# Free span of the row around one cell, bounded by the row ends and by every
# cell but fill. Returns the span and the cells that bound it.
proc row_room {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set left ""
    set right ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= [$box yMin] && [$box yMin] < [$row_box yMax] \
                && [$row_box xMin] <= [$box xMin] && [$box xMin] < [$row_box xMax]} {
            set left [$row_box xMin]
            set right [$row_box xMax]
        }
    }
    if {$left eq ""} { stage_failed "[$inst getName] stands in no row" }
    set left_cell ""
    set right_cell ""
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} { continue }
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} { continue }
        if {[$other_box xMax] <= [$box xMin] && [$other_box xMax] > $left} {
            set left [$other_box xMax]
            set left_cell [$other getName]
        }
        if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] < $right} {
            set right [$other_box xMin]
            set right_cell [$other getName]
        }
    }
    return [list $left $right $left_cell $right_cell]
}

# How a wider master stands where the cell is: in place, shifted left within
# the free span, or only if the bounding neighbours move
proc room_for {inst master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [row_room $inst] left right left_cell right_cell
    set x [[$inst getBBox] xMin]
    set width [$master getWidth]
    if {$x + $width <= $right} { return [list in_place 0.0 {}] }
    if {$right - $left >= $width} {
        return [list shifted [expr {($x + $width - $right) / double($dbu)}] {}]
    }
    return [list blocked [expr {($width - ($right - $left)) / double($dbu)}] \
        [lsearch -all -inline -not [list $left_cell $right_cell] {}]]
}

# ============================================================================
# Lone repeaters
# ============================================================================

# A clock buffer that every sink of the clock lies behind, and that is the
# only load of the repeater above it, adds a stage and no branch. It is taken
# out and its loads joined to the repeater above, which moves every sink by
# the same time. Lone buffers inside the tree are left, since taking them out
# would skew their branch against the others. Returns the removed buffers.
proc remove_lone_repeaters {clock} {
    set sinks [clock_sink_pins $clock]
    set below [dict create]
    set cells [dict create]
    foreach iterm $sinks {
        set driver [pin_driver $iterm]
        while {$driver ne "NULL"} {
            set master [$driver getMaster]
            if {[is_clock_repeater $master]} {
                dict incr below [$driver getName]
                dict set cells [$driver getName] $driver
                set driver [pin_driver [$driver findITerm A]]
            } elseif {[is_clock_gate $master]} {
                set driver [pin_driver [$driver findITerm CLK]]
            } else {
                break
            }
        }
    }

    set removed {}
    dict for {name count} $below {
        if {$count != [llength $sinks]} { continue }
        set inst [dict get $cells $name]
        if {[regexp {inv} [[$inst getMaster] getName]]} { continue }
        set above [pin_driver [$inst findITerm A]]
        if {$above eq "NULL" || ![is_clock_repeater [$above getMaster]]} { continue }
        set input_net [[$inst findITerm A] getNet]
        set loads [lmap load [$input_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1} { continue }

        set output_net [output_net $inst]
        set moved [lmap load [$output_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        foreach load $moved {
            $load disconnect
            $load connect $input_net
        }
        puts "clock drive: $name ([[$inst getMaster] getName]), the only load of [$above getName],\
              removed and its [llength $moved] loads joined to [$input_net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        lappend removed $name
    }
    return $removed
}

# ============================================================================
# SRAM clock pads
# ============================================================================

# An SRAM clock pin far from its registers is fed a level above their leaf,
# and can arrive well ahead of the clock's latest sink. Each SRAM clock
# buffer whose pins arrive more than the skew limit ahead of that sink gets
# pads ahead of its input, one for each pad delay of the excess. Returns the
# number of pads.
proc pad_early_sram_clocks {clock scene skew_limit} {
    global clock_buffer clock_pad_delay db dbu core

    # The pads are placed by add_buffer, which reads these
    set db   [ord::get_db]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]

    set latest 0.0
    foreach iterm [clock_sink_pins $clock] {
        set latest [expr {max($latest, [scene_arrival [iterm_pin $iterm] $scene $clock])}]
    }

    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sram_clock_* [$inst getName]]} { continue }
        set earliest 1e30
        foreach load [[output_net $inst] getITerms] {
            if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} { continue }
            set earliest [expr {min($earliest, [scene_arrival [iterm_pin $load] $scene $clock])}]
        }
        set excess [expr {$latest - $earliest - $skew_limit}]
        if {$excess <= 0.0} { continue }
        set pads [expr {int(ceil($excess / $clock_pad_delay))}]
        add_pads sram_pad_[$inst getName] $clock_buffer [$inst findITerm A] $pads
        puts [format "clock drive: %s, SRAM clock pins %.3f ns ahead of the latest %s sink (%.3f ns), %d pads" \
            [$inst getName] [expr {$latest - $earliest}] $clock $latest $pads]
        incr added $pads
    }
    return $added
}

# ============================================================================
# Driver sizing
# ============================================================================

# Every clock gate clock pin over the slew limit in the slew scene, and every
# sink of the clock over the insertion limit in the insertion scene, has its
# driver sized up a step in its own family, for a few rounds. A late sink
# whose driver is at its largest size passes the step to the driver above it.
# A gate pin whose driver is at its largest size is reported, and with
# -clone 1 it gets a copy of that driver of its own, placed on the driver and
# fed from the driver's input, which legalization then moves aside.
# Returns the resized and added cells, each with its old master (empty for
# an added one), new master and room. The figures after are read with the
# parasitics as they stand, so a new net has no wire until they are redone.
proc size_clock_drivers {args} {
    array set option {
        -slew_scene      ""
        -insertion_scene ""
        -clock           core_clk
        -slew_limit      0.150
        -insertion_limit 4.0
        -rounds          3
        -clone           0
        -registers       0
        -through_gates   0
    }
    array set option $args
    foreach name {-slew_scene -insertion_scene} {
        if {$option($name) eq ""} { stage_failed "size_clock_drivers needs $name" }
    }
    set db [ord::get_db]
    set slew_scene $option(-slew_scene)
    set insertion_scene $option(-insertion_scene)
    set clock $option(-clock)

    set gate_pins [clock_gate_pins]
    set sink_pins [clock_sink_pins $clock]

    # With -registers 1 the register clock pins of every clock are held to
    # the same slew as the gate pins.
    set register_pins {}
    if {$option(-registers)} {
        set block [ord::get_db_block]
        foreach pin [all_registers -clock_pins] {
            if {[get_property [get_property $pin instance] is_memory]} { continue }
            lassign [split [get_full_name $pin] /] inst_name mterm_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$inst ne "NULL"} { lappend register_pins [$inst findITerm $mterm_name] }
        }
    }
    puts "clock drive: [llength $gate_pins] clock gate pins, [llength $sink_pins] $clock sinks"
    set before [clock_figures $gate_pins $sink_pins $slew_scene $insertion_scene $clock]

    set pin_slew_before [dict create]
    foreach iterm $gate_pins {
        dict set pin_slew_before $iterm [scene_slew [iterm_pin $iterm] $slew_scene]
    }

    set resized [dict create]
    set stuck [dict create]
    for {set round 1} {$round <= $option(-rounds)} {incr round} {
        set drivers [dict create]
        foreach iterm [concat $gate_pins $register_pins] {
            if {[scene_slew [iterm_pin $iterm] $slew_scene] <= $option(-slew_limit)} { continue }
            set driver [pin_driver $iterm]
            if {$driver ne "NULL"} { dict set drivers [$driver getName] [list $driver $iterm] }
        }
        foreach iterm $sink_pins {
            if {[scene_arrival [iterm_pin $iterm] $insertion_scene $clock] <= $option(-insertion_limit)} { continue }
            set driver [pin_driver $iterm]
            while {$driver ne "NULL" && [llength [larger_sizes [[$driver getMaster] getName]]] == 0} {
                if {[is_clock_repeater [$driver getMaster]]} {
                    set driver [pin_driver [$driver findITerm A]]
                } elseif {$option(-through_gates) && [$driver findITerm GCLK] ne "NULL"} {
                    set driver [pin_driver [$driver findITerm CLK]]
                } else {
                    break
                }
            }
            if {$driver ne "NULL"} { dict set drivers [$driver getName] [list $driver $iterm] }
        }

        set changed 0
        dict for {name entry} $drivers {
            lassign $entry driver iterm
            set old [[$driver getMaster] getName]
            set sizes [larger_sizes $old]
            if {![is_clock_repeater [$driver getMaster]] || [llength $sizes] == 0} {
                dict set stuck $name [list $old [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                continue
            }
            set master [$db findMaster [lindex $sizes 0]]
            set room [room_for $driver $master]
            $driver swapMaster $master
            if {![dict exists $resized $name]} { dict set resized $name [list $old "" {}] }
            dict set resized $name [list [lindex [dict get $resized $name] 0] [$master getName] $room]
            incr changed
        }
        puts "clock drive: round $round, $changed drivers sized up"
        if {$changed == 0} { break }
    }

    if {$option(-clone)} {
        set block [ord::get_db_block]
        foreach iterm $gate_pins {
            if {[scene_slew [iterm_pin $iterm] $slew_scene] <= $option(-slew_limit)} { continue }
            set driver [pin_driver $iterm]
            if {$driver eq "NULL" || ![dict exists $stuck [$driver getName]]} { continue }
            set name clock_drive_[string map {. _ [ _ ] {} \\ {}} [[$iterm getInst] getName]]
            set clone [odb::dbInst_create $block [$driver getMaster] $name]
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            [$clone findITerm A] connect [[$driver findITerm A] getNet]
            foreach output [$clone getITerms] {
                if {[$output isOutputSignal]} { $output connect $net }
            }
            $iterm disconnect
            $iterm connect $net
            $clone setLocation {*}[$driver getLocation]
            $clone setOrient [$driver getOrient]
            $clone setPlacementStatus PLACED
            dict set resized $name [list "" [[$driver getMaster] getName] [list added 0.0 [list [$driver getName]]]]
            dict unset stuck [$driver getName]
            puts "clock drive: $name added beside [$driver getName] for [[$iterm getInst] getName]/CLK"
        }
    }

    set after [clock_figures $gate_pins $sink_pins $slew_scene $insertion_scene $clock]

    puts [format "%-34s %10s %10s" figure before after]
    foreach label [list "gate clock pin slew, $slew_scene" "register clock pin slew, $slew_scene" \
                        "$clock mean, $insertion_scene" "$clock latest, $insertion_scene" \
                        "$clock skew, $insertion_scene"] \
            value_before $before value_after $after {
        puts [format "%-34s %10.3f %10.3f" $label $value_before $value_after]
    }

    puts ""
    puts [format "%-60s %-26s %-26s %-9s %s" cell old_master new_master room neighbours]
    dict for {name entry} $resized {
        lassign $entry old new room
        lassign $room fit extent neighbours
        puts [format "%-60s %-26s %-26s %-9s %s" $name $old $new $fit \
            [expr {$fit eq "in_place" ? "" : [format "%.2f um %s" $extent [join $neighbours " "]]}]]
    }

    puts ""
    puts [format "%-70s %9s %9s" gate_pin before_ns after_ns]
    foreach iterm $gate_pins {
        set slew_before [dict get $pin_slew_before $iterm]
        set slew_after [scene_slew [iterm_pin $iterm] $slew_scene]
        if {$slew_before <= $option(-slew_limit) && $slew_after <= $option(-slew_limit)} { continue }
        puts [format "%-70s %9.3f %9.3f" [[$iterm getInst] getName]/CLK $slew_before $slew_after]
    }
    dict for {name entry} $stuck {
        lassign $entry master pin
        puts "clock drive: $name ($master) drives $pin and has no larger size"
    }
    return $resized
}

# ============================================================================
# Legalization of the resized cells
# ============================================================================

# Every cell but the resized ones is locked, so that legalization moves only
# those that outgrew their place. Fill is taken out first and put back after,
# when fill cells are given. Returns the cells that moved, each with its old
# and new origin in microns.
proc place_resized_cells {resized {fill_cells {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    remove_fillers

    set origins [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set origins [$inst getName] [$inst getLocation]
        if {[dict exists $resized [$inst getName]]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $origins $name]} { continue }
        lassign [dict get $origins $name] x0 y0
        lassign [$inst getLocation] x1 y1
        if {$x0 != $x1 || $y0 != $y1} {
            dict set moved $name [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                                       [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
            puts [format "clock drive: %s moved from (%.3f, %.3f) to (%.3f, %.3f)" $name {*}[dict get $moved $name]]
        }
    }
    puts "clock drive: [dict size $moved] cells moved"
    dict for {name entry} $resized {
        if {[lindex $entry 0] ne ""} { continue }
        lassign [[$block findInst $name] getLocation] x y
        puts [format "clock drive: %s placed at (%.3f, %.3f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    if {[llength $fill_cells] > 0} {
        filler_placement $fill_cells
    }
    global_connect
    check_placement -verbose
    return $moved
}
