# Top hold repair on the routed wires

# The repairs before routing time hold on the global route's estimate, which
# can read a capture clock earlier than the extracted wires do. This hook
# runs in the fill cell stage, on the routed database before the fill cells:
# it extracts the routed wires, repairs hold on them to ECO_HOLD_MARGIN ps at
# every corner with delay cells at the failing pins, places the new cells
# with every other cell held, and routes the changed nets again. Timing is
# read on the top's constraints with the port budgets of the routed tree and
# scan_en free, so both modes' hold counts, and without the input hold margin
# that the flow's own SDC carries (port_budgets.tcl).

set eco_dir [file dirname [info script]]
set eco_block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Passes
# A pass repairs, places and routes; the router then routes the nets that
# lost a pin again, which moves the hold of their other loads, so the next
# pass extracts and times the result again. The loop ends at the first
# extraction with no endpoint under the margin, or after ECO_HOLD_PASSES
# passes with the endpoints left named in the log for sign-off to judge.
set eco_passes $::env(ECO_HOLD_PASSES)
set eco_count 0
for {set eco_pass 1} {1} {incr eco_pass} {
    # Extract the routed wires (eco_extract.tcl)
    # The first pass extracts the routed database, a later one the database
    # that the pass before it routed and wrote.
    if {$eco_pass == 1} {
        set eco_extract_design 5_2_route.odb
    } else {
        set eco_extract_design 5_2_eco_hold_[expr {$eco_pass - 1}].odb
        orfs_write_db $::env(RESULTS_DIR)/$eco_extract_design
    }
    set eco_extract_sdc 5_1_grt.sdc
    set eco_extract_spef $::env(RESULTS_DIR)/5_2_eco_hold_$eco_pass.spef
    source [file join $eco_dir .. common eco_extract.tcl]

    # Time the routed wires
    if {$eco_pass == 1} {
        set ::clock_tree_built 1
        source $::env(TOP_SDC)
        set_propagated_clock [all_clocks]
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    puts "eco_hold: pass $eco_pass, before the repair"
    report_checks -path_delay min -format end -group_path_count 10 -digits 1
    report_checks -path_delay max -format end -group_path_count 5 -digits 1

    # Delay cells at the failing loads
    # Each endpoint under the margin gets its own delay cell beside its pin, on
    # a new net from the cell to that pin alone. The cell is the smallest delay
    # cell that brings hold to the margin, a smaller one where setup at the pin
    # would fall under zero (or under its slack before), and none where even the
    # smallest breaks setup. The net that the pin leaves is routed again by the
    # incremental global route and the router, not only at its new end.
    set eco_margin $::env(ECO_HOLD_MARGIN)
    set eco_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    foreach size $eco_sizes {
        if {![llength [get_lib_cells -quiet */$size]]} { error "eco_hold: no lib cell $size" }
    }
    proc eco_pin_slack {pin check} {
        return [get_property $pin slack_$check]
    }
    global_route -start_incremental
    set eco_ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $eco_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [[$path_end path] pin]
        if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
        lappend eco_ends [get_full_name $pin]
    }
    puts "eco_hold: pass $eco_pass, [llength $eco_ends] endpoints under $eco_margin ps of hold"
    if {![llength $eco_ends] || $eco_pass > $eco_passes} {
        if {[llength $eco_ends]} {
            puts "eco_hold: no pass left, [llength $eco_ends] endpoints stay under the margin"
            foreach name [lrange $eco_ends 0 19] { puts "eco_hold: left $name" }
        }
        # Note that the incremental global route writes a congestion report to
        # a file of no readable name in the working folder. Given a report file
        # name here it wrote that file too, and no file of the name given. The
        # file is not an output of the stage.
        global_route -end_incremental
        break
    }
    set eco_free {}
    set eco_left {}
    foreach name $eco_ends {
        set pin [get_pins $name]
        set hold0 [eco_pin_slack $pin min]
        if {$hold0 >= $eco_margin} continue
        set setup0 [eco_pin_slack $pin max]
        set iterm [sta::sta_to_db_pin $pin]
        set old_net [$iterm getNet]
        # At the pin's own shapes: a pin on a partition lies at its edge
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr eco_count
        # The names given are prefixes: insert_buffer adds a number to each and
        # returns the timing instance.
        set cell [insert_buffer -buffer_cell [lindex $eco_sizes 0] -load_pins [list $pin] \
                      -location [list [$eco_block dbuToMicrons $x] [$eco_block dbuToMicrons $y]] \
                      -buffer_name eco_hold_${eco_count}_ -net_name eco_hold_net_${eco_count}_]
        if {$cell eq "" || $cell eq "NULL"} { error "eco_hold: no delay cell inserted at $name" }
        set inst [sta::sta_to_db_inst $cell]
        # Grow the cell until hold meets the margin
        set chosen 0
        for {set i 0} {$i < [llength $eco_sizes]} {incr i} {
            replace_cell $cell [lindex [get_lib_cells */[lindex $eco_sizes $i]] 0]
            set chosen $i
            if {[eco_pin_slack $pin min] >= $eco_margin} break
        }
        # Shrink it while setup falls under its floor
        set floor [expr {min(0.0, $setup0)}]
        while {$chosen > 0 && [eco_pin_slack $pin max] < $floor} {
            incr chosen -1
            replace_cell $cell [lindex [get_lib_cells */[lindex $eco_sizes $chosen]] 0]
        }
        if {[eco_pin_slack $pin max] < $floor} {
            # Even the smallest breaks setup: take the cell out again
            set new_net [$iterm getNet]
            $iterm disconnect
            odb::dbInst_destroy $inst
            $iterm connect $old_net
            odb::dbNet_destroy $new_net
            lappend eco_left $name
            continue
        }
        lappend eco_free $inst
        if {[eco_pin_slack $pin min] < $eco_margin} { lappend eco_left $name }
    }
    puts "eco_hold: pass $eco_pass, [llength $eco_free] delay cells inserted, [llength $eco_left] endpoints left under the margin"
    foreach name [lrange $eco_left 0 19] {
        set pin [get_pins $name]
        puts [format "eco_hold: left %s hold %.1f setup %.1f ps" $name \
                  [eco_pin_slack $pin min] [eco_pin_slack $pin max]]
    }

    # Place the new cells with every other cell held
    set eco_held {}
    foreach inst [$eco_block getInsts] {
        if {[lsearch -exact $eco_free $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_held $inst
        }
    }
    set eco_origins [dict create]
    foreach inst $eco_free {
        dict set eco_origins [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $eco_held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set eco_moved 0.0
    foreach inst $eco_free {
        lassign [dict get $eco_origins [$inst getName]] x0 y0
        lassign [$inst getLocation] x1 y1
        set moved [expr {([$eco_block dbuToMicrons [expr {abs($x1 - $x0)}]] +
                          [$eco_block dbuToMicrons [expr {abs($y1 - $y0)}]])}]
        if {$moved > $eco_moved} { set eco_moved $moved }
    }
    puts [format "eco_hold: largest legalisation move %.2f um" $eco_moved]

    # Take the wires off the nets of the cells that the router must reach again
    # Only the cells named here lose their nets' wires: the router's pin access
    # trap below names them.
    proc eco_hold_clear_nets {insts} {
        set nets [dict create]
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                dict set nets [$net getName] $net
            }
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        return [dict size $nets]
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 10 \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

    # Time the repaired design before routing
    # The changed nets are estimated here, the others extracted.
    puts "eco_hold: after the repair, before routing"
    report_checks -path_delay min -format end -group_path_count 10 -digits 1
    report_checks -path_delay max -format end -group_path_count 5 -digits 1

    # Route the changed nets
    # The router can stop with DRT-1231 (a pin without an access point) on a net
    # next to a new cell that the repair did not touch. The wires of the nets on
    # such a pin's cell come off as well, and the route runs again.
    set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_hold_drc.rpt \
                            -output_maze $::env(RESULTS_DIR)/maze_eco_hold.log \
                            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                            -drc_report_iter_step 5 -verbose 1]
    foreach {var option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                          VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                          VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                          REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
        if {[env_var_exists_and_non_empty $var]} {
            lappend eco_route_args $option $::env($var)
        }
    }
    set eco_route_log $::env(LOG_DIR)/5_eco_hold_route.log
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -file $eco_route_log [list detailed_route {*}$eco_route_args]} message]} break
        set channel [open $eco_route_log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {$attempt >= 3 || ![llength $pins]} {
            error "eco_hold: detailed route failed on attempt $attempt: $message"
        }
        set insts {}
        foreach {match pin} $pins {
            set inst [$eco_block findInst [regsub {/[^/]+$} $pin ""]]
            if {$inst ne "NULL"} { lappend insts $inst }
        }
        puts "eco_hold: DRT-1231 on [llength $insts] cells, wires taken off [eco_hold_clear_nets $insts] nets"
    }
    if {![design_is_routed]} { error "eco_hold: the design has unrouted nets" }
    puts "eco_hold: pass $eco_pass routed after $attempt attempts"
}
