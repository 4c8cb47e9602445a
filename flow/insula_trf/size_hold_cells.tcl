# Hold cell sizing

# Size the hold cells down to the delay they need
# The repair inserts its one best delay-per-area cell (HB4xp67) on every
# endpoint under the margin, also where a few ps are missing. Timed without
# its hold cells, run top 13's clock tree database had 5,196 endpoints under
# the 15 ps margin, of which 3,142 met hold. Each cell takes the smallest
# delay cell that keeps the hold slack through it at the margin.
#
# A cell that feeds scan inputs (SI) only is held to SCAN_HOLD_MARGIN
# instead. Such a path runs between neighbouring flops of one chain, mostly on
# one leaf of the tree, so the estimate's error there is small. On run top
# 17's clock tree database 2,484 of the 4,090 hold cells fed scan inputs
# alone, and 2,173 of those had 5 ps of hold slack or more without the cell,
# all of it inside the 15 ps margin. repair_with_scan_margin below inserts
# those cells to that margin in the first place.
#
# Sourced after each hold repair (post_cts.tcl, post_grt_repair.tcl); returns
# the number of cells sized down.
proc size_hold_cells {} {
    set block [ord::get_db_block]
    set scan_margin $::env(SCAN_HOLD_MARGIN)

    # Find the cells that feed scan inputs only
    set scan_cells {}
    foreach cell [get_cells -quiet hold*] {
        set name [get_full_name $cell]
        set output_net [[[$block findInst $name] findITerm Y] getNet]
        set scan_only [expr {![llength [$output_net getBTerms]]}]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "SI"} { set scan_only 0 }
        }
        if {$scan_only} { dict set scan_cells $name 1 }
    }

    # Size each cell to its margin
    set sized 0
    foreach cell [get_cells -quiet hold*] {
        set master [get_property $cell ref_name]
        if {![regexp {^HB[2-4]xp67(_ASAP7_75t_[A-Z]+)$} $master -> suffix]} continue
        set margin [expr {[dict exists $scan_cells [get_full_name $cell]] ? $scan_margin : $::env(HOLD_SLACK_MARGIN)}]
        set output [get_pins [get_full_name $cell]/Y]
        set kept ""
        foreach size {HB1xp67 HB2xp67 HB3xp67} {
            if {"${size}$suffix" eq $master} break
            replace_cell $cell [lindex [get_lib_cells */$size$suffix] 0]
            if {[get_property $output slack_min] >= $margin} {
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
    puts "size_hold_cells: [dict size $scan_cells] cells feed scan inputs only"
    return $sized
}

# Repair with the scan inputs held to their own margin
# Removing scan hold cells after a repair at 15 ps (commit c02a08e) did not
# last: the repair after global routing took them back one endpoint an
# iteration, and in run top 22 it had found 5,318 endpoints and was still at
# -44.4 ps after 510 iterations when it was stopped. The scan inputs' hold is
# therefore set aside for the main repair and repaired alone to
# SCAN_HOLD_MARGIN after it.
proc repair_with_scan_margin {args} {
    set scan_pins [get_pins -quiet */SI]
    if {![llength $scan_pins]} { error "repair_with_scan_margin: no scan input pins" }
    set_false_path -hold -to $scan_pins
    repair_timing_helper {*}$args
    unset_path_exceptions -hold -to $scan_pins
    log_cmd repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -max_buffer_percent 40 -verbose
}
