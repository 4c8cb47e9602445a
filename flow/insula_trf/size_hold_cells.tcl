# Hold cell sizing

# Size the hold cells down to the delay they need
# The repair inserts its one best delay-per-area cell (HB4xp67) on every
# endpoint under the margin, also where a few ps are missing. Timed without
# its hold cells, run top 13's clock tree database had 5,196 endpoints under
# the 15 ps margin, of which 3,142 met hold. Each cell takes the smallest
# delay cell that keeps the hold slack through it at the margin.
# Sourced after each hold repair (post_cts.tcl, post_grt_repair.tcl); returns
# the number of cells sized down.
proc size_hold_cells {} {
    set sized 0
    foreach cell [get_cells -quiet hold*] {
        set master [get_property $cell ref_name]
        if {![regexp {^HB4xp67(_ASAP7_75t_[A-Z]+)$} $master -> suffix]} continue
        set output [get_pins [get_full_name $cell]/Y]
        set kept ""
        foreach size {HB1xp67 HB2xp67 HB3xp67} {
            replace_cell $cell [lindex [get_lib_cells */$size$suffix] 0]
            if {[get_property $output slack_min] >= $::env(HOLD_SLACK_MARGIN)} {
                set kept $size
                break
            }
        }
        if {$kept eq ""} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        } else {
            incr sized
        }
    }
    return $sized
}
