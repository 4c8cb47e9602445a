# Top hold repair on the routed wires

# The repairs before routing time hold on the global route's estimate, which
# reads the clock leaves of the move-out queue entries early: in run top 42,
# u_move_out_queue.entry2[240] had +16.7 ps of hold at FF on the estimate and
# -15.8 ps in sign-off, where its capture clock arrived 30.1 ps later (306.8
# against 336.9 ps, on a leaf of 32 registers) and its data 2.7 ps earlier.
# Sign-off failed hold on 94 such endpoints, the rotator's mo_data straight
# into the entries. This hook runs in the fill cell stage, on the routed
# database before the fill cells: it extracts the routed wires, repairs hold
# on them to ECO_HOLD_MARGIN ps at every corner, places the new cells with
# every other cell held, and routes the changed nets again. Timing is read on
# the top's constraints with the port budgets of the routed tree and scan_en
# free, so both modes' hold counts, and without the input hold margin that
# the flow's own SDC carries (port_budgets.tcl).

set eco_dir [file dirname [info script]]
set eco_block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Extract the routed wires (eco_extract.tcl)
set eco_extract_design 5_2_route.odb
set eco_extract_sdc 5_1_grt.sdc
set eco_extract_spef $::env(RESULTS_DIR)/5_2_route.spef
source [file join $eco_dir .. common eco_extract.tcl]

# Time the routed wires
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts "eco_hold: before the repair"
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -format end -group_path_count 5 -digits 1

# Record the placed cells and their masters
set eco_masters [dict create]
foreach inst [$eco_block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold
# The repair inserts no delay where setup would fall under zero.
global_route -start_incremental
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent 2 -verbose

# Find the new cells and the cells resized to another layout
# A swap to another flavour of the same cell (the master's name differs only
# in its _ASAP7_75t_ suffix) keeps the layout, so that cell stays in place
# with its wires.
set eco_free {}
set eco_swapped 0
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_masters $name]} {
        lappend eco_free $inst
    } elseif {[dict get $eco_masters $name] ne $master} {
        set pattern {_ASAP7_75t_[A-Z]+$}
        if {[regsub $pattern [dict get $eco_masters $name] ""] eq [regsub $pattern $master ""]} {
            incr eco_swapped
        } else {
            lappend eco_free $inst
        }
    }
}
puts "eco_hold: $eco_swapped cells swapped to another flavour, [llength $eco_free] new or resized cells"

# Place them with every other cell held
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
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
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

# Take the wires off every net with a new, changed or moved pin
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
puts "eco_hold: wires taken off [eco_hold_clear_nets $eco_free] nets"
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
puts "eco_hold: routed after $attempt attempts"
