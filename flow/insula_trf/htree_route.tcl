# H-tree routes ahead of the signal nets

# The global router routes the H-tree's nets like any signal net. In runs top
# 25, 31 and 34 it detoured the south bar through quadrant 3 (296 to 337 um of
# guide for a 122 um bar) because the group wires fill the south channel, and
# the balance after global routing could only delay the other taps to match.
# The tree's nets are therefore routed alone in a session of their own, where
# each takes its shortest path on M6 and M7, and these routes replace the tree
# nets' routes of the full route before any estimate or guide is written.
# Reading the routes back leaves the router's usage empty, so the stage's
# later incremental routes place their changed nets without congestion and
# report no overflow. The overflow of the first route stays in its own report.

set ::htree_route_script [file join [file dirname [info script]] htree_route_alone.tcl]

proc htree_route_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match htree_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend nets [$net getName] }
        }
    }
    set clock_port [$block findBTerm clk]
    lappend nets [[$clock_port getNet] getName]
    return [lsort -unique $nets]
}

proc htree_read_segments {file} {
    set channel [open $file]
    set routes [dict create]
    set net ""
    while {[gets $channel line] >= 0} {
        if {$line in {( ) {}}} continue
        if {[llength $line] == 1} {
            set net $line
            dict set routes $net {}
        } else {
            dict lappend routes $net $line
        }
    }
    close $channel
    return $routes
}

proc htree_route_first {route_args} {
    set work $::env(RESULTS_DIR)
    set tree_nets [htree_route_nets]

    # Route the tree alone on a copy of the database
    set ::env(HTREE_ROUTE_ODB) $work/htree_route.odb
    set ::env(HTREE_ROUTE_NETS) $tree_nets
    set ::env(HTREE_ROUTE_SEGMENTS) $work/htree_route.segments
    write_db $::env(HTREE_ROUTE_ODB)
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $::htree_route_script \
        > $::env(LOG_DIR)/htree_route_alone.log 2>@1
    file delete $::env(HTREE_ROUTE_ODB)
    set tree_routes [htree_read_segments $::env(HTREE_ROUTE_SEGMENTS)]
    foreach net $tree_nets {
        if {![dict exists $tree_routes $net]} {
            error "htree_route: the tree route has no segments for $net"
        }
    }

    # Route every net
    ::insula_trf_global_route {*}$route_args

    # Replace the tree nets' routes and save the guides
    write_global_route_segments $work/global_route.segments
    set routes [htree_read_segments $work/global_route.segments]
    dict for {net segments} $tree_routes {
        dict set routes $net $segments
    }
    set channel [open $work/global_route_htree.segments w]
    dict for {net segments} $routes {
        puts $channel $net
        puts $channel "("
        foreach segment $segments { puts $channel $segment }
        puts $channel ")"
    }
    close $channel
    read_global_route_segments $work/global_route_htree.segments
    ::insula_trf_global_route -start_incremental
    ::insula_trf_global_route -end_incremental -allow_congestion
    puts "htree_route: [llength $tree_nets] tree nets routed ahead of [dict size $routes] nets"
}
