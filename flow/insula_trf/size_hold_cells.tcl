# Hold cell sizing

# Size the hold cells down to the delay they need
# The repair inserts its one best delay-per-area cell (HB4xp67) on every
# endpoint under the margin, also where a few ps are missing. Timed without
# its hold cells, run top 13's clock tree database had 5,196 endpoints under
# the 15 ps margin, of which 3,142 met hold. Each cell takes the smallest
# delay cell that keeps the hold slack through it at the margin.
#
# A cell that feeds scan inputs (SI) only is held to SCAN_HOLD_MARGIN
# instead, and removed where its endpoints meet that margin without it. Such
# a path runs between neighbouring flops of one chain, mostly on one leaf of
# the tree, so the estimate's error there is small. On run top 17's clock
# tree database 2,484 of the 4,090 hold cells fed scan inputs alone, and
# 2,173 of those had 5 ps of hold slack or more without the cell, all of it
# inside the 15 ps margin.
#
# Sourced after each hold repair (post_cts.tcl, post_grt_repair.tcl) with the
# command that estimates the wires at that stage; returns the cells sized
# down and removed.
proc size_hold_cells {estimate} {
    set block [ord::get_db_block]
    set scan_margin $::env(SCAN_HOLD_MARGIN)

    # Sort the hold cells by their loads
    set scan_cells {}
    set removable {}
    foreach cell [get_cells -quiet hold*] {
        set name [get_full_name $cell]
        set output_net [[[$block findInst $name] findITerm Y] getNet]
        set scan_only [expr {![llength [$output_net getBTerms]]}]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "SI"} { set scan_only 0 }
        }
        if {!$scan_only} continue
        dict set scan_cells $name 1

        # Slack without the cell, less its larger edge delay
        # The slack may be set by either edge, so the estimate takes the
        # larger delay. With the smaller one, the clock tree stage of run top
        # 24 removed 256 of the 328 cells that its scan repair had just put in.
        set output [get_pins $name/Y]
        set input [get_pins $name/A]
        set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {[get_property $output slack_min] - $delay >= $scan_margin} { lappend removable $name }
    }

    # Remove the scan hold cells that their endpoints do without
    set removed [llength $removable]
    if {$removed} {
        remove_buffers {*}$removable
        eval $estimate
    }

    # Size the rest down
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
    puts "size_hold_cells: [dict size $scan_cells] cells feed scan inputs only, $removed of them removed"
    return [expr {$sized + $removed}]
}

# Repair with the scan inputs held to their own margin
# The repair after global routing took back every scan cell that the clock
# tree stage had removed, one endpoint an iteration: in run top 22 it had
# found 5,318 endpoints under the 15 ps margin and was still at -44.4 ps after
# 510 iterations, when it was stopped. The scan inputs' hold is therefore set
# aside for the main repair and repaired alone to SCAN_HOLD_MARGIN after it.
proc repair_with_scan_margin {args} {
    set scan_pins [get_pins -quiet */SI]
    if {![llength $scan_pins]} { error "repair_with_scan_margin: no scan input pins" }
    set_false_path -hold -to $scan_pins
    repair_timing_helper {*}$args
    unset_path_exceptions -hold -to $scan_pins
    log_cmd repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -max_buffer_percent 40 -verbose
}
