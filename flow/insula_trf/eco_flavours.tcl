# Top flavour ECO on the routed wires

# Extract the routed wires in a session of its own
# The quadrant's ECO found that extraction in the final report's session
# changes the wires that the final database then holds (run quadrant 9a), so
# a separate session writes the SPEF that this one reads.
set spef $::env(RESULTS_DIR)/6_eco.spef
set script $::env(OBJECTS_DIR)/eco_extract.tcl
set channel [open $script w]
puts $channel "source \$::env(SCRIPTS_DIR)/load.tcl"
puts $channel "load_design 6_1_fill.odb 6_1_fill.sdc"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file \$::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr

# Time the routed wires
set_propagated_clock [all_clocks]
read_spef $spef
puts "eco_flavours: before the swaps"
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1

# Collect the logic cells of the paths under a slack
# Registers, partitions and the clock network keep their flavour, so that
# no clock arrival moves.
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

# Swap flavours on the paths that miss setup
# A cell's flavours share its layout, so a swap leaves every wire in place.
# Each round moves the logic cells of every path under the margin one
# flavour faster (RVT to LVT, LVT to SLVT), as long as hold through the cell
# keeps its margin.
set setup_margin 5.0
set hold_margin 2.0
set faster_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set count 0
    dict for {name inst} [eco_path_cells max $setup_margin] {
        set master [$inst getMaster]
        set name_from [$master getName]
        if {[regsub {_R$} $name_from {_L} name_to] == 0 && [regsub {_L$} $name_from {_SL} name_to] == 0} continue
        set target [[ord::get_db] findMaster $name_to]
        if {$target eq "NULL"} continue
        $inst swapMaster $target
        if {[eco_output_slack $inst min] < $hold_margin} {
            $inst swapMaster $master
            continue
        }
        incr count
    }
    incr faster_swaps $count
    puts "eco_flavours: setup round $round, $count cells one flavour faster"
    if {!$count} break
}

# Swap flavours on the paths that miss hold
# The hold repair works on the global route's estimate with a 15 ps margin,
# and extraction reads some short paths faster. Each round moves the logic
# cells of every path under the hold margin one flavour slower (SLVT to LVT,
# LVT to RVT), as long as setup through the cell keeps its margin.
set slower_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set count 0
    dict for {name inst} [eco_path_cells min $hold_margin] {
        set master [$inst getMaster]
        set name_from [$master getName]
        if {[regsub {_SL$} $name_from {_L} name_to] == 0 && [regsub {_L$} $name_from {_R} name_to] == 0} continue
        set target [[ord::get_db] findMaster $name_to]
        if {$target eq "NULL"} continue
        $inst swapMaster $target
        if {[eco_output_slack $inst max] < $setup_margin} {
            $inst swapMaster $master
            continue
        }
        incr count
    }
    incr slower_swaps $count
    puts "eco_flavours: hold round $round, $count cells one flavour slower"
    if {!$count} break
}
puts "eco_flavours: $faster_swaps swaps to a faster flavour, $slower_swaps to a slower one"

# Report the worst paths after the swaps
# report_worst_slack kept a stale -711.1 ps after the swaps on run top 34's
# database, where the worst path end read -30.8 ps, so the path ends are
# listed instead.
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
