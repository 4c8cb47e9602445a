# Top timing repair after the clock tree

# Balance the top logic's registers
set ::clock_tree_built 1
source [file join [file dirname [info script]] balance_logic_clock.tcl]

# Budget the ports against the built tree
# The flow's SDC copy has the ideal-clock delays, so the constraints are read
# again once the tree exists and at_mean_arrival can find its reference pin.
source $::env(TOP_SDC)

# Allow the hold repair more buffers
# The data ports' inputs need hold buffers, and the default cap of 20% of the
# instances stopped the repair at 3,495 buffers with RSZ-0060 on run top 10's
# placement.
repair_timing_helper -max_buffer_percent 40

# Size the hold cells down to the delay they need
# The repair inserts its one best delay-per-area cell (HB4xp67) on every
# endpoint under the margin, also where a few ps are missing. Timed without
# its hold cells, run top 13's clock tree database had 5,196 endpoints under
# the 15 ps margin, of which 3,142 met hold. Each cell takes the smallest
# delay cell that keeps the hold slack through it at the margin.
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
puts "post_cts: $sized hold cells sized down"
report_worst_slack -min -digits 1
detailed_placement
