# Late clocks for input capture registers

# An input delay counts from the reference register's clock arrival, and
# sign-off gives no reconvergence credit between that reference and the
# capture register, so a register at the mean arrival still loses the clock
# derate of the whole tree (about 70 ps at SS). Each register that misses
# setup from an input port through a logic cell gets delay stages in front of
# its clock pin, one at a time, while its own outputs and its input hold keep
# their margins. A path of buffers and hold cells only (a data port) is left
# to the repair, which sizes its hold cells for setup.
# The global route estimate read the worst of these paths 34.8 ps kinder
# than sign-off in run top 36, so the target carries that much. A BUFx2 stage
# adds about 25 ps at SS and 15 ps at FF, and two stages keep the flat skew
# under its limit.
set capture_target 45.0
set capture_margin 15.0
set capture_stage_slow 25.0
set capture_stage_fast 15.0
set capture_max_stages 2

set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$stage_master eq "NULL"} { error "capture_skew: no BUFx2_ASAP7_75t_L" }

# Worst slack through a pin of an instance (ps), or a large value where no
# path is timed
namespace eval capture_skew {}
proc capture_skew::slack {inst port side} {
    sta::worst_slack_cmd $side
    set value [get_property [$inst find_pin $port] slack_$side]
    if {![string is double -strict $value] || $value > 1e6} { return 1e9 }
    return $value
}

# Find the register inputs that miss setup from an input port
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
set candidates {}
foreach path [find_timing_paths -from $inputs -path_delay max \
        -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set logic {}
    foreach point [lrange [get_property $path points] 0 end-1] {
        set point_pin [get_property $point pin]
        if {[$point_pin is_top_level_port]} continue
        set cell [$point_pin instance]
        if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} { dict set logic [get_full_name $cell] 1 }
    }
    if {![dict size $logic]} continue
    lappend candidates $inst
}
puts "capture_skew: [llength $candidates] register inputs miss setup from input ports"

# Add stages while every margin holds
global_route -start_incremental
set added 0
set stages {}
foreach inst $candidates {
    set db_inst [sta::sta_to_db_inst $inst]
    set clock_pin [$db_inst findITerm CLK]
    set output [expr {[$db_inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    for {set stage 1} {$stage <= $capture_max_stages} {incr stage} {
        set setup [capture_skew::slack $inst D max]
        set launch [capture_skew::slack $inst $output max]
        set hold [capture_skew::slack $inst D min]
        if {$setup >= $capture_target} break
        if {$launch < $capture_margin + $capture_stage_slow \
                || $hold < $capture_margin + $capture_stage_fast} {
            puts [format "capture_skew: %s kept at %d stages (setup %.1f ps, launch %.1f ps, hold %.1f ps)" \
                [get_full_name $inst] [expr {$stage - 1}] $setup $launch $hold]
            break
        }

        set name capture_delay_${added}
        set net [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $stage_master $name]
        set delayed [odb::dbNet_create $block ${name}_clock]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $clock_pin disconnect
        $clock_pin connect $delayed
        $buffer setLocation {*}[$db_inst getLocation]
        $buffer setPlacementStatus PLACED
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        est::estimate_parasitic_net [sta::find_net ${name}_clock]
        lappend stages $name
        incr added
        puts [format "capture_skew: %s stage %d (setup %.1f ps, launch %.1f ps, hold %.1f ps before)" \
            [get_full_name $inst] $stage $setup $launch $hold]
    }
}
puts "capture_skew: $added delay stages"

# Place, tie and route the stages
# The flow's own global_connect ran before they existed.
detailed_placement
global_connect
foreach name $stages {
    [$block findInst $name] setPlacementStatus FIRM
}
global_route -end_incremental -allow_congestion -congestion_iterations 10
if {$added} {
    set_dont_touch [get_cells $stages]
    set_dont_touch [get_nets [lmap name $stages { string cat $name _clock }]]
}

# Clear the estimator's list of edited nets
# Left full, it stops the next repair with EST-0104 (as in htree_rebalance.tcl).
# The caller estimates on the global route next.
estimate_parasitics -placement
