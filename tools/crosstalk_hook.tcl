# ----------------------------------------------------------------------------
# crosstalk_hook.tcl   laypnr's crosstalk warning, read inside a stage
# ----------------------------------------------------------------------------

# laypnr's repair_design ends with RSZ-9971 when nets ahead of set or reset
# pins are still open to their neighbours. The warning gives their number
# and names the worst, with its swing as a share of the supply. Returns
# {count net share}, or nothing when the text holds no such warning.
proc crosstalk_warning {text} {
    set found {}
    foreach line [split $text \n] {
        if {![string match {*RSZ-9971*} $line]} { continue }
        if {![regexp {could flip ([0-9]+) net\(s\)[^:]*: (\S+) may move by ([0-9.]+) of the supply} \
                $line -> count net share]} {
            stage_failed "crosstalk warning not read: $line"
        }
        set found [list $count $net $share]
    }
    return $found
}
