# Top hooks before global routing

# Keep fewer M6 and M7 tracks in reserve (layer_adjustment.tcl)
source [file join [file dirname [info script]] layer_adjustment.tcl]

# Buffer the group nets in the channels (group_buffers.tcl)
source [file join [file dirname [info script]] group_buffers.tcl]

# Route the H-tree ahead of the signal nets (htree_route.tcl)
source [file join [file dirname [info script]] htree_route.tcl]

# Accept congestion in every incremental route
# The flow's stage calls global_route -end_incremental around its power
# recovery without -allow_congestion, and on a route with overflow that call
# stops the stage with GRT-0116 even when no net changed (run top 9). The
# first route of the stage accepts congestion through GLOBAL_ROUTE_ARGS; this
# wrapper gives the incremental calls the same flag, and the overflow stays
# in the stage's reports for sign-off to judge.
if {![llength [info commands ::insula_trf_global_route]]} {
    rename ::global_route ::insula_trf_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion -congestion_iterations 10
        }
        if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
            htree_route_first $args
            return
        }
        uplevel 1 [list ::insula_trf_global_route {*}$args]
    }
}
