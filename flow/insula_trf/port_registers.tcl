# Port register placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slice registers by name
# Synthesis names each bit NAME[k]$_DFF_P_, with the brackets escaped in the
# database, and the scan swap keeps the name.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^([^\\\[]+)\\?\[([0-9]+)\\?\]\$_DFF} [$inst getName] -> base bit]} {
        dict set registers $base $bit $inst
    }
}

# Registers of each slice port, nearest the pin first
set port_registers {
    n_wr_data  {u_north_station.write_data}
    n_rd_data  {u_north_station.n_rd_data}
    s_in_data  {u_south_station.move_in_data}
    s_out_data {u_move_out_queue.s_out_data u_move_out_queue.entry0
                u_move_out_queue.entry1 u_move_out_queue.entry2}
}

# Collect the registers of each edge with their pin's x
set edge_items {north {} south {}}
dict for {port bases} $port_registers {
    set edge [expr {[string index $port 0] eq "n" ? "north" : "south"}]
    set rank 0
    foreach base $bases {
        if {![dict exists $registers $base]} {
            error "port_registers: no register $base\[k\] in the netlist"
        }
        set count 0
        foreach bterm [$block getBTerms] {
            if {![regexp "^${port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} continue
            if {![dict exists $registers $base $bit]} {
                error "port_registers: [$bterm getName] has no register $base\[$bit\]"
            }
            set box [$bterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            dict lappend edge_items $edge [list $pin_x $rank [dict get $registers $base $bit]]
            incr count
        }
        puts "port_registers: $count $base registers for $port on the $edge edge"
        incr rank
    }
}

# Find the rows of each station strip, outermost first
set quadrant_low {}
set quadrant_high {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trf_quadrant"} continue
    lappend quadrant_low [[$inst getBBox] yMin]
    lappend quadrant_high [[$inst getBBox] yMax]
}
set south_limit [tcl::mathfunc::min {*}$quadrant_low]
set north_limit [tcl::mathfunc::max {*}$quadrant_high]
set strip_rows {north {} south {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $north_limit} {
        dict lappend strip_rows north [list [expr {-[$box yMin]}] $row]
    } elseif {[$box yMax] <= $south_limit} {
        dict lappend strip_rows south [list [$box yMin] $row]
    }
}

# Note the cells already in each row
# Only the taps and end caps are placed at this point.
array set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Stack each edge's registers in rows under their pins
# Registers are taken west to east, and each goes to the row where it lies
# closest to its pin, counting the shift along the row and the rows passed.
set moved 0
set worst 0
dict for {edge items} $edge_items {
    set rows {}
    foreach entry [lsort -integer -index 0 [dict get $strip_rows $edge]] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set taps [expr {[info exists occupied([$box yMin])] ? [lsort -integer -index 0 $occupied([$box yMin])] : {}}]
        lappend rows [dict create row $row low [$box xMin] high [$box xMax] y [$box yMin] height [$box dy] \
            site [[$row getSite] getWidth] orient [$row getOrient] next [$box xMin] taps $taps]
    }
    if {![llength $rows]} { error "port_registers: no rows in the $edge strip" }

    set deepest 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
        lassign $item pin_x rank inst
        set width [[$inst getMaster] getWidth]
        set best -1
        set best_cost 0
        set index 0
        set depth 0
        foreach row $rows {
            if {$best >= 0 && $depth >= $best_cost} break
            set low [dict get $row low]
            set site [dict get $row site]
            set want [expr {$low + round(double($pin_x - $width / 2 - $low) / $site) * $site}]
            set x [expr {max($want, [dict get $row next])}]
            foreach tap [dict get $row taps] {
                lassign $tap tap_low tap_high
                if {$tap_high <= $x || $tap_low >= $x + $width} continue
                set x [expr {$low + (($tap_high - $low + $site - 1) / $site) * $site}]
            }
            set cost [expr {abs($x - $want) + $depth}]
            if {$x + $width <= [dict get $row high] && ($best < 0 || $cost < $best_cost)} {
                set best $index
                set best_x $x
                set best_cost $cost
                set best_offset [expr {abs($x - $want)}]
            }
            incr depth [dict get $row height]
            incr index
        }
        if {$best < 0} { error "port_registers: no room for [$inst getName] in the $edge strip" }

        set row [lindex $rows $best]
        $inst setOrient [dict get $row orient]
        $inst setLocation $best_x [dict get $row y]
        $inst setPlacementStatus FIRM
        dict set row next [expr {$best_x + $width}]
        lset rows $best $row
        incr moved
        set worst [expr {max($worst, $best_offset)}]
        set deepest [expr {max($deepest, $best + 1)}]
    }
    puts "port_registers: [llength $items] registers in the $edge strip, $deepest of [llength $rows] rows deep"
    dict set edge_rows $edge $rows
    dict set edge_deepest $edge $deepest
}
puts [format "port_registers: placed %d registers, at most %.3f um beside their pins" $moved [expr {double($worst) / $dbu}]]

# Pack the control logic
# Registers that take a control input within the cycle go beside their
# edge's control pins, and the quadrants' command logic into the south
# channel, each with a private copy of its fan-in cone (control_packs.tcl).
source [file join [file dirname [info script]] control_packs.tcl]

# Seed the rest of the top logic in the strips
# Global placement would start every free cell at the core centre, inside the
# rotator, and its quadratic start puts much of the logic over the partitions,
# behind the soft-blocked channels. Each free cell is put at the mean of its
# placed neighbours instead, moved into the nearer strip, and global placement
# starts from there (-skip_initial_place).
set core [$block getCoreArea]
set rotator_middle 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trf_coarse_rotator"} {
        set rotator_middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    }
}
set north_rows [lmap entry [dict get $strip_rows north] {[[lindex $entry 1] getBBox] yMin}]
set south_rows [lmap entry [dict get $strip_rows south] {[[lindex $entry 1] getBBox] yMin}]
set north_low [tcl::mathfunc::min {*}$north_rows]
set north_high [tcl::mathfunc::max {*}$north_rows]
set south_low [tcl::mathfunc::min {*}$south_rows]
set south_high [tcl::mathfunc::max {*}$south_rows]

# Note the position of every fixed pin
# Nets with many pins (clock, scan enable, resets) say nothing about place.
set fanout_limit 16
array set position {}
set free {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    lappend free $inst
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set points {}
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set pins [$net getITerms]
    if {[llength $pins] > $fanout_limit} continue
    foreach iterm $pins {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} continue
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
        } else {
            set box [$inst getBBox]
        }
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set position($net) $points
}

# Pull each free cell to its neighbours, a few rounds
array set seed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $free {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![info exists position($net)]} continue
            foreach point $position($net) {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![info exists seed($neighbour)]} continue
                incr sum_x [lindex $seed($neighbour) 0]
                incr sum_y [lindex $seed($neighbour) 1]
                incr count
            }
        }
        if {$count} {
            set seed($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Move the seeds into the strips
set seeded 0
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $free {
    lassign [expr {[info exists seed($inst)] ? $seed($inst) : [list $centre_x $rotator_middle]}] x y
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    if {$y >= $rotator_middle} {
        set y [expr {min(max($y, $north_low), $north_high)}]
    } else {
        set y [expr {min(max($y, $south_low), $south_high)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr seeded
}
puts "port_registers: seeded $seeded free cells in the station strips"

# Start global placement from the seeds
# The stage script always asks for -force_center_initial_place, which throws
# the seeds away, so the command is wrapped for this run to start from the
# database and skip the quadratic start.
rename ::global_placement ::global_placement_from_centre
proc ::global_placement {args} {
    set args [lsearch -all -inline -not -exact $args -force_center_initial_place]
    puts "port_registers: global_placement -skip_initial_place $args"
    ::global_placement_from_centre -skip_initial_place {*}$args
}
