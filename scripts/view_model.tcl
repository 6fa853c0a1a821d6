# ----------------------------------------------------------------------------
# view_model.tcl   Port timing of the Liberty model at the chip level
# ----------------------------------------------------------------------------

set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set report   $::env(VIEW_REPORT)
set work_dir [file dirname $report]

proc model_failed {reason} {
    puts "VIEW MODEL FAILED: $reason"
    exit 1
}

# ============================================================================
# Chip wrapper
# ============================================================================

# The wrapper takes its ports from the view netlist's own declarations and
# holds one instance of the model, as a chip level would.
set netlist [open $view_dir/perak_dprx.v r]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} { break }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations "    $direction $range$name;"
        lappend names $name
    }
}
close $netlist
if {[llength $names] == 0} { model_failed "no port declarations read from $view_dir/perak_dprx.v" }

set wrapper_file $work_dir/model_chip_$corner.v
set wrapper [open $wrapper_file w]
puts $wrapper "module model_chip ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "    perak_dprx u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# A copy of the model can be timed in its place, to plant a fault.
set model_lib $view_dir/perak_dprx_$corner.lib
if {[info exists ::env(VIEW_MODEL_LIB)]} { set model_lib $::env(VIEW_MODEL_LIB) }

# The kit's library gives the ports' driving cell.
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $model_lib
read_verilog $wrapper_file
link_design model_chip

# ============================================================================
# Port environment
# ============================================================================

# Clocks, drives, loads and the design-wide derate are those of the view
# constraints. Every arc of the model already holds the block's on-chip
# variation, so the model itself is not derated again. Each port's budget is
# set to zero against its clock at the clock port, so that times read at
# the ports are the model's own.
set constraints [open $view_dir/perak_dprx_func.sdc r]
set port_clock [dict create]
while {[gets $constraints line] >= 0} {
    if {[regexp {^(create_clock|set_driving_cell|set_load)\s} $line]
            || [regexp {^set_timing_derate -(early|late) \S+\s*$} $line]} {
        eval $line
    } elseif {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} $line -> kind clock port]} {
        dict set port_clock $port [list $kind $clock]
    }
}
close $constraints
if {[dict size $port_clock] == 0} { model_failed "no port budgets read from $view_dir/perak_dprx_func.sdc" }
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */perak_dprx]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */perak_dprx]

foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] > 0} { set_propagated_clock $clock }
}
dict for {port entry} $port_clock {
    lassign $entry kind clock
    if {![llength [get_clocks -quiet $clock]] || [llength [get_property [get_clocks $clock] sources]] == 0} { continue }
    set_${kind}_delay 0 -clock $clock [get_ports $port]
}

# ============================================================================
# Port times
# ============================================================================

# An output's time is its arrival after the clock edge at the clock port,
# the latest at max and the earliest at min. An input's time at max is how
# long before the capturing edge its data must reach the port, and at min
# how long after that edge it must stay, each less the drive cell's own
# delay there.
set out [open $report w]
puts $out "model $corner"
foreach side {max min} {
    dict for {port entry} $port_clock {
        lassign $entry kind clock
        set option [expr {$kind eq "output" ? "-to" : "-from"}]
        foreach end [find_timing_paths -path_delay $side $option [get_ports $port] -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_unconstrained]} { continue }
            if {$kind eq "output"} {
                set time [$end data_arrival_time]
            } else {
                set drive [[sta::vertex_worst_arrival_path [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0] $side] arrival]
                if {$side eq "max"} {
                    set time [expr {[[$end target_clk] period] - [$end slack] - $drive}]
                } else {
                    set time [expr {-[$end slack] + $drive}]
                }
            }
            puts $out [format "model %s %s %s %s %.6f" $side $kind $port $clock [expr {$time * 1e9}]]
        }
    }
}
close $out
puts "VIEW MODEL DONE: $report"
