# Top flavour ECO on the routed wires

# Extract the routed wires in a session of its own (eco_extract.tcl)
source [file join [file dirname [info script]] .. common eco_extract.tcl]

# Time the routed wires on the budgets of the routed tree (port_budgets.tcl)
# The flow's SDC carries the budgets of the clock tree stage: in run top 42
# the flow read u_command_arbiter.move_in_columns[5] behind s_in_tile[0] at
# -3.0 ps of setup after the swaps, and sign-off at -17.4 ps.
source [file join [file dirname [info script]] port_budgets.tcl]
set_propagated_clock [all_clocks]
# The SPEF is read for each corner: read once, it left the fast corner's hold
# 6.2 ps kinder than sign-off's on u_move_out_queue.entry2[240] (-9.6 against
# -15.8 ps, run top 42).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts "eco_flavours: before the swaps"
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1

# Collect the logic cells of the paths under a slack
# Registers, partitions and the clock tree's own cells (by name) keep their
# flavour. The path's pins include its launch clock's, and for an input the
# clock of its budget's reference register, so the balance's delay stages
# (balance_delay_*) there are swapped too: such a swap moves the clock of
# every register below the stage, while the guard checks only the swapped
# cell's own output. On run top 42's database before the swaps, taking only
# the data path from the startpoint on left setup at -57.2 ps on the flow's
# constraints (8 swaps), and this collection -12.9 ps (178 swaps), with the
# worst hold unchanged at -15.8 ps in both.
proc eco_path_cells {check slack} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay $check -slack_max $slack \
                          -group_path_count 5000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            if {[regexp {^(htree_|clkbuf_|clkload)} [$inst getName]]} continue
            dict set cells [$inst getName] $inst
        }
    }
    return $cells
}

proc eco_output_slack {inst check} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [sta::find_pin [$iterm getName]] slack_$check]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Move one cell a step along a flavour map
# A cell's flavours share its layout, so a swap leaves every wire in place.
# The swap is undone if the guard check through the cell falls under its
# margin. Returns 1 if the cell was swapped.
proc eco_swap_cell {inst steps guard guard_margin} {
    set master [$inst getMaster]
    set name_to ""
    foreach {from to} $steps {
        if {[regsub "_$from\$" [$master getName] "_$to" name_to]} break
        set name_to ""
    }
    if {$name_to eq ""} { return 0 }
    set target [[ord::get_db] findMaster $name_to]
    if {$target eq "NULL"} { return 0 }
    $inst swapMaster $target
    if {[eco_output_slack $inst $guard] < $guard_margin} {
        $inst swapMaster $master
        return 0
    }
    return 1
}

# Swap flavours along the paths under a margin
# Each round moves the logic cells of every path under the margin one step
# along the flavour map (eco_swap_cell). Returns the number of cells swapped.
proc eco_swap_flavours {check margin steps guard guard_margin label} {
    set swapped 0
    for {set round 1} {$round <= 3} {incr round} {
        set count 0
        dict for {name inst} [eco_path_cells $check $margin] {
            incr count [eco_swap_cell $inst $steps $guard $guard_margin]
        }
        incr swapped $count
        puts "eco_flavours: $label round $round, $count cells swapped"
        if {!$count} break
    }
    return $swapped
}

# Speed up the paths that miss setup, then slow down those that miss hold
# The hold repair works on the global route's estimate with a 15 ps margin,
# and extraction reads some short paths faster.
set setup_margin 5.0
set hold_margin 2.0
set faster_swaps [eco_swap_flavours max $setup_margin {R L L SL} min $hold_margin setup]
set slower_swaps [eco_swap_flavours min $hold_margin {SL L L R} max $setup_margin hold]
puts "eco_flavours: $faster_swaps swaps to a faster flavour, $slower_swaps to a slower one"

# Speed up the drivers of input pins near the slew limit
# The design repair aims 30% below the 320 ps limit on the global route's
# estimate, but extraction read half as much again on a few long nets into
# the rotator: u_coarse_rotator/wr_north_data[760] was at 217 ps on the
# estimate and 324.8 ps in sign-off (run top 41). Each round moves the driver
# of every input pin above the target one step faster, as long as hold
# through it keeps its margin.
proc eco_slew_pins {target} {
    set pins {}
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        if {[get_property $pin slew_max] > $target} { lappend pins $pin }
    }
    return $pins
}
set slew_target 300.0
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set count 0
    set drivers [dict create]
    foreach pin [eco_slew_pins $slew_target] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set iterm [sta::sta_to_db_pin $driver]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
            dict set drivers [$inst getName] $inst
        }
    }
    dict for {name inst} $drivers {
        incr count [eco_swap_cell $inst {R L L SL} min $hold_margin]
    }
    incr slew_swaps $count
    puts "eco_flavours: slew round $round, $count drivers swapped"
    if {!$count} break
}
set left [eco_slew_pins $slew_target]
puts "eco_flavours: $slew_swaps slew swaps, [llength $left] input pins above $slew_target ps left"
foreach pin [lrange $left 0 9] {
    puts [format "eco_flavours: %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}

# Report the worst paths after the swaps
# report_worst_slack kept a stale -711.1 ps after the swaps on run top 34's
# database, where the worst path end read -30.8 ps, so the path ends are
# listed instead.
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
