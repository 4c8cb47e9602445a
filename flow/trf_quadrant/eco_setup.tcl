# Quadrant setup ECO on the routed wires

# Extract the routed wires in a session of its own (eco_extract.tcl)
source [file join [file dirname [info script]] .. common eco_extract.tcl]

# Time the routed wires
set ::clock_tree_built 1
source $::env(QUADRANT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap flavours on the paths that miss setup
# The repairs before routing work on estimated wires, and run quadrant 7 came
# out of detailed routing 0.6 ps short on one link input path. A cell's
# flavours share its layout, so a swap leaves every wire in place. Each round
# moves the logic cells of every path under the margin one flavour faster
# (RVT to LVT, LVT to SLVT). repair_timing's flavour move crashed on this
# database (VTSwapSpeedMove::replaceCell), so the swap is done here.
set margin 5.0
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            dict set cells [$inst getName] $inst
        }
    }
    if {![dict size $cells]} break
    set count 0
    dict for {name inst} $cells {
        set master [[$inst getMaster] getName]
        if {[regsub {_R$} $master {_L} faster] == 0 && [regsub {_L$} $master {_SL} faster] == 0} continue
        set target [[ord::get_db] findMaster $faster]
        if {$target eq "NULL"} continue
        $inst swapMaster $target
        incr count
    }
    incr swapped $count
    puts "eco_setup: round $round, $count cells one flavour faster"
    if {!$count} break
}
puts "eco_setup: $swapped flavour swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
