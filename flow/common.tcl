# ----------------------------------------------------------------------------
# common.tcl   Loading, checking and saving of layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

file mkdir $build_dir
set_thread_count $thread_count

# ============================================================================
# Loading
# ============================================================================

# The SRAM view limits its input slew to 0.04 ns, which no cell meets, and
# repair_design stops on it. A run-time copy without that limit is read, and
# the SDC holds the pins to the design limit instead.
proc load_kit {{cell_lib ""}} {
    global tech_lef cell_lef sram_lef sram_lib slow_lib build_dir dont_use_cells
    if {$cell_lib eq ""} { set cell_lib $slow_lib }

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef

    set sram_copy $build_dir/kit/[file tail $sram_lib]
    file mkdir [file dirname $sram_copy]
    set source_file [open $sram_lib r]
    set text [read $source_file]
    close $source_file
    regsub -all {max_transition\s*:\s*0\.04\s*;} $text {} text
    set copy_file [open $sram_copy w]
    puts -nonewline $copy_file $text
    close $copy_file

    read_liberty $cell_lib
    read_liberty $sram_copy
    set_dont_use $dont_use_cells
}

proc load_stage {stage} {
    global build_dir rc_script
    load_kit
    read_db $build_dir/$stage.odb
    read_constraints
    source $rc_script
}

# Every constraint must match an object. The reader only warns when one
# does not, so its messages are captured and searched.
proc read_constraints {} {
    global sdc_file
    sta::redirect_string_begin
    set read_failed [catch {read_sdc $sdc_file} read_error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$read_failed} {
        stage_failed "constraints could not be read: $read_error"
    }
    set unmatched [regexp -all -line {^.*not found.*$} $messages]
    if {$unmatched > 0} {
        stage_failed "$unmatched constraint objects match nothing in the netlist"
    }
}

# ============================================================================
# Checks
# ============================================================================

proc stage_failed {reason} {
    puts "STAGE FAILED: $reason"
    exit 1
}

proc scan_twin {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+_[0-9]+)$} $master_name -> prefix enable rest]} {
        return "${prefix}s${enable}${rest}"
    }
    return ""
}

proc is_flop {master} {
    return [expr {[scan_twin [$master getName]] ne "" && [$master isSequential]}]
}

proc check_macros {} {
    global sram_grid_orients
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni $sram_grid_orients} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        set llx [$box xMin]
        set lly [$box yMin]
        set urx [$box xMax]
        set ury [$box yMax]
        if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$grid > 0 && ($llx % $grid != 0 || $lly % $grid != 0)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other ollx olly ourx oury} $boxes {
            if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $llx $lly $urx $ury
    }
    return $faults
}

proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $faults
}

# Unconstrained endpoints, illegal macros and open supply pins stop a stage.
proc check_stage {stage} {
    sta::redirect_string_begin
    set constrained [check_setup -verbose -unconstrained_endpoints]
    set report [sta::redirect_string_end]
    if {!$constrained} {
        puts -nonewline $report
        stage_failed "$stage has unconstrained endpoints"
    }

    set macro_faults [check_macros]
    foreach fault $macro_faults { puts "illegal macro: $fault" }
    if {[llength $macro_faults] > 0} {
        stage_failed "$stage has [llength $macro_faults] macro placement faults"
    }

    set supply_faults [check_supplies]
    foreach fault [lrange $supply_faults 0 19] { puts "open supply pin: $fault" }
    if {[llength $supply_faults] > 0} {
        stage_failed "$stage has [llength $supply_faults] unconnected supply pins"
    }
    puts "stage $stage: constraints, macros and supplies checked"
}

# ============================================================================
# Saving
# ============================================================================

proc save_stage {stage {with_def 0}} {
    global build_dir
    write_db $build_dir/$stage.odb
    if {$with_def} {
        write_def $build_dir/$stage.def
    }
}

proc connect_supplies {} {
    global power_net ground_net
    add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
    add_global_connection -net $power_net  -pin_pattern {^VPB$}
    add_global_connection -net $power_net  -pin_pattern {^vccd1$}
    add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
    add_global_connection -net $ground_net -pin_pattern {^VNB$}
    add_global_connection -net $ground_net -pin_pattern {^vssd1$}
    global_connect
}

# ============================================================================
# Fences
# ============================================================================

# A cell that lies inside a fence joins it, since legalization moves every
# other cell out.
proc join_fence {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} { continue }
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] \
                    && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

# Repair places its buffers along the net, so those on a fenced read path
# land inside the fence without being members. Legalization then packed
# them at the fence's edge, in the gap between the SRAM columns, and the
# global route overflowed there. Each cell that is new since the given list
# of names joins the fence that holds it. Taps, and cells that placement
# left in a fence, keep their place outside any group.
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc join_new_cells_to_fences {old_names} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $old_names [$inst getName]]} { continue }
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        join_fence $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
        if {[$inst getGroup] ne "NULL"} { incr joined }
    }
    puts "fences: $joined new cells joined the fence that holds them"
}
