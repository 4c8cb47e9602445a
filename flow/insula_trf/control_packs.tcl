# Control logic packs with private fan-in cones
#
# Sourced by port_registers.tcl once the slice registers are in the strips.
#
# A south input has 450 ps inside the die (550 ps budget), a north input 600
# ps. The arbiter mixes both edges' commands, and synthesis shares its gates
# between registers at both edges and the quadrants' control pins between
# them, so a wire-length placer put shared gates at one edge and paths
# crossed the die twice:
#   s_out_cmd_valid to s_out_cmd_ready, -181.0 ps in run top 14, with the
#   next-state gates north of the ready register at its pin;
#   n_wr_valid to the north station's write_index, -275.9 ps at placement in
#   run top 16, with the write accept gate south beside n_wr_ready;
#   move_in_grant (south) to the quadrants' wr_extent, -240.2 ps at placement
#   in run top 16, through the arbiter's slot logic, which the placer spread
#   over the north strip.
#
# Three packs therefore take private copies of their fan-in cones (to
# registers, partitions and ports) and are held through global placement:
#   south: every register that takes a south control input within the cycle,
#     and the shape table's south copy, beside the south control pins;
#   north: every other register that takes a north control input within the
#     cycle, and the shape table, beside the north control pins;
#   slot: the cones of the quadrants' command inputs (rd_* and wr_*), in
#     one block of the north strip under the north pack, except the gates
#     fed only from the south strip, which stand east of the south pack.
# A north input then crosses the die once, within its 600 ps. The originals of copied gates keep their other
# loads, and a gate left without a load is removed. The packs are FIRM
# through global placement only (release_port_registers.tcl frees them).
#
# Inputs: block, dbu and the strip rows (edge_rows, edge_deepest) of
# port_registers.tcl. Clock, scan enable and scan input pins are not traced.

namespace eval packs {
    variable copies 0
}

# Registers, latches, clock gates and the partitions end a cone
proc packs::sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

proc packs::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {}
}

# A register's traced inputs
proc packs::data_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        lappend pins $iterm
    }
    return $pins
}

# The combinational gates and ports behind a list of sink pins
proc packs::cone {sinks} {
    set gates {}
    set ports {}
    set todo [lmap iterm $sinks { $iterm getNet }]
    array set seen {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        lassign [packs::driver $net] kind driver
        if {$kind eq "port"} {
            lappend ports $driver
            continue
        }
        if {$kind ne "inst" || [packs::sequential $driver]} continue
        lappend gates $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
        }
    }
    return [list $gates $ports]
}

# Copy the cone behind the sink pins, rewire the sinks to the copies and
# remove the originals left without a load; returns the copies
proc packs::copy_cone {block sinks prefix} {
    set gates [lindex [packs::cone $sinks] 0]
    set copy_net [dict create]
    set copy_of [dict create]
    foreach gate $gates {
        set name "${prefix}_$packs::copies"
        incr packs::copies
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        dict set copy_of $gate $copy
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set net [odb::dbNet_create $block "${name}_$pin"]
            dict set copy_net [$iterm getNet] $net
            [$copy findITerm $pin] connect $net
        }
    }
    foreach gate $gates {
        set copy [dict get $copy_of $gate]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} continue
            if {[dict exists $copy_net $net]} { set net [dict get $copy_net $net] }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set rewired 0
    foreach iterm $sinks {
        set net [$iterm getNet]
        if {![dict exists $copy_net $net]} continue
        $iterm disconnect
        $iterm connect [dict get $copy_net $net]
        incr rewired
    }
    set removed 0
    set gone [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach gate $gates {
            if {[dict exists $gone $gate]} continue
            set loads 0
            set nets {}
            foreach iterm [$gate getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                lappend nets $net
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            if {$loads} continue
            dict set gone $gate 1
            odb::dbInst_destroy $gate
            foreach net $nets { odb::dbNet_destroy $net }
            incr removed
            set changed 1
        }
    }
    puts "control_packs: $prefix: copied [llength $gates] gates, rewired $rewired pins, removed $removed originals left without a load"
    return [dict values $copy_of]
}

# Order a pack's cells so that each register is followed by its cone
# Rows fill in list order. With the registers first, the south pack of run
# top 30 (1,256 cells in a 99 um block) put its shape registers' select
# gates up to 60 um from them, and the south port paths missed by 90.9 ps
# after the tree.
proc packs::cone_order {targets copies} {
    set members [dict create]
    foreach inst [concat $targets $copies] { dict set members $inst 1 }
    set order {}
    set placed [dict create]
    foreach target $targets {
        set stack [list $target]
        while {[llength $stack]} {
            set inst [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $placed $inst]} continue
            dict set placed $inst 1
            lappend order $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
                lassign [packs::driver [$iterm getNet]] kind driver
                if {$kind eq "inst" && [dict exists $members $driver]} { lappend stack $driver }
            }
        }
    }
    foreach inst [concat $targets $copies] {
        if {![dict exists $placed $inst]} { lappend order $inst }
    }
    return $order
}

# Move each shared gate of a pack to free sites at the middle of its loads
# cone_order puts a gate that several registers share beside the first of
# them. In run top 38 the decode of s_in_tile stood at the west end of the
# south pack, 43 um west of its port and 28 um west of the register it fed on
# the worst path, which crossed that distance twice and missed by 14.4 ps.
# Moved onto the median x of their loads and left overlapping until
# legalisation (run top 40), the gates crowded the middle of the south pack,
# and 1,149 of the detailed router's 1,409 markers after its fifth round stood
# there. The first global route put 47 overflows in the south strip that way,
# 54 with every shared gate on free sites, and none when only the gates
# behind the south tile inputs move (runs top 41o, 41t and 41b). So only the
# gates behind the ports of a list move, each gate with loads on two or more
# cells to the free place nearest that median in the pack's rows, with a free
# site on either side as the pack leaves, and only when that is nearer than
# where it stands. Two passes let a gate follow shared loads that moved.
# Returns the rows with their fill.
proc packs::free_place {intervals low high width site target} {
    # Gaps between the occupied intervals, one site kept clear at each end
    set best ""
    set start $low
    foreach interval [concat $intervals [list [list $high $high]]] {
        lassign $interval busy_low busy_high
        set gap_low [expr {$start}]
        set gap_high [expr {$busy_low - $site - $width}]
        if {$gap_high >= $gap_low} {
            set x [expr {min(max($target, $gap_low), $gap_high)}]
            set x [expr {$low + (($x - $low + $site - 1) / $site) * $site}]
            if {$x > $gap_high} { set x [expr {$x - $site}] }
            if {$x >= $gap_low && ($best eq "" || abs($x - $target) < abs($best - $target))} { set best $x }
        }
        set start [expr {max($start, $busy_high + $site)}]
    }
    return $best
}

proc packs::centre_shared {cells rows dbu label ports} {
    set block [ord::get_db_block]

    # Bound the moves to the block that the pack filled
    set low_x ""
    set high_x ""
    foreach inst $cells {
        set box [$inst getBBox]
        if {$low_x eq "" || [$box xMin] < $low_x} { set low_x [$box xMin] }
        if {$high_x eq "" || [$box xMax] > $high_x} { set high_x [$box xMax] }
    }

    # Collect the occupied intervals of each pack row
    set row_of_y [dict create]
    set index 0
    foreach row $rows {
        dict set row_of_y [dict get $row y] $index
        incr index
    }
    set occupied [lrepeat [llength $rows] {}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {![dict exists $row_of_y [$box yMin]]} continue
        set index [dict get $row_of_y [$box yMin]]
        lset occupied $index [concat [lindex $occupied $index] [list [list [$box xMin] [$box xMax] $inst]]]
    }

    # Keep the gates behind the listed ports
    set candidates {}
    foreach inst $cells {
        if {[packs::sequential $inst]} continue
        set behind 0
        foreach port [lindex [packs::cone [packs::data_pins $inst]] 1] {
            foreach pattern $ports {
                if {[string match $pattern $port]} { set behind 1 }
            }
        }
        if {$behind} { lappend candidates $inst }
    }

    set moved 0
    set distance 0
    foreach pass {1 2} {
        foreach inst $candidates {
            set xs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set box [$sink getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
            if {[llength $xs] < 2} continue
            set xs [lsort -integer $xs]
            set middle [lindex $xs [expr {[llength $xs] / 2}]]
            set width [[$inst getMaster] getWidth]
            set target [expr {$middle - $width / 2}]
            lassign [$inst getLocation] x y
            if {![dict exists $row_of_y $y]} continue
            set home [dict get $row_of_y $y]
            set best_cost [expr {abs($x - $target)}]
            if {$best_cost == 0} continue

            # Take the gate out of its row and search every pack row
            set others {}
            foreach interval [lindex $occupied $home] {
                if {[lindex $interval 2] ne $inst} { lappend others $interval }
            }
            lset occupied $home $others
            set best_row $home
            set best_x $x
            set index 0
            foreach row $rows {
                set rise [expr {abs([dict get $row y] - $y)}]
                if {$rise < $best_cost} {
                    set site [dict get $row site]
                    set low [expr {max($low_x, [dict get $row low])}]
                    set high [expr {min($high_x, [dict get $row high])}]
                    set intervals [lsort -integer -index 0 [lindex $occupied $index]]
                    set free [packs::free_place $intervals $low $high $width $site $target]
                    if {$free ne "" && abs($free - $target) + $rise < $best_cost} {
                        set best_cost [expr {abs($free - $target) + $rise}]
                        set best_row $index
                        set best_x $free
                    }
                }
                incr index
            }

            # Place it and mark its sites
            set row [lindex $rows $best_row]
            if {$best_row != $home || $best_x != $x} {
                if {$pass == 1} {
                    incr moved
                    incr distance [expr {abs($best_x - $x) + abs([dict get $row y] - $y)}]
                }
                $inst setPlacementStatus PLACED
                $inst setOrient [dict get $row orient]
                $inst setLocation $best_x [dict get $row y]
                $inst setPlacementStatus FIRM
                dict set row next [expr {max([dict get $row next], $best_x + $width + [dict get $row site])}]
                lset rows $best_row $row
            }
            lset occupied $best_row [concat [lindex $occupied $best_row] [list [list $best_x [expr {$best_x + $width}] $inst]]]
        }
    }
    puts [format "control_packs: %s: %d of %d gates behind %s moved to free sites nearer the middle of their loads, %.1f um in all" \
        $label $moved [llength $candidates] [join $ports ", "] [expr {double($distance) / $dbu}]]
    return $rows
}

# Pack cells FIRM into rows, in a block centred on centre_x
# rows: row dicts (row low high y height site orient next taps), nearest
# first. With a column width the block fills column by column, every row of
# one column before the next, so that cells near each other in the list
# stand near each other. Returns the rows with their fill.
proc packs::pack {cells rows centre_x dbu label {width 0} {column 0}} {
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    # Aim at half the block's sites filled, so that detailed placement can
    # interleave the repair buffers.
    set row_height [dict get [lindex $rows 0] height]
    set block_width [expr {max(int(2.0 * $area / $row_height / [llength $rows]), 20 * $dbu, $width)}]
    set low_x [expr {$centre_x - $block_width / 2}]
    set high_x [expr {$centre_x + $block_width / 2}]
    set window_low $low_x
    set window_high [expr {$column ? min($low_x + $column, $high_x) : $high_x}]
    set index 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        while 1 {
            if {$index >= [llength $rows]} {
                if {!$column || $window_high >= $high_x} { error "control_packs: no room left for the $label pack" }
                set window_low $window_high
                set window_high [expr {min($window_low + $column, $high_x)}]
                set index 0
                continue
            }
            set row [lindex $rows $index]
            set site [dict get $row site]
            set low [dict get $row low]
            set start [expr {max($window_low, $low)}]
            set x [expr {max([dict get $row next], $low + (($start - $low + $site - 1) / $site) * $site)}]
            foreach tap [dict get $row taps] {
                lassign $tap tap_low tap_high
                if {$tap_high <= $x || $tap_low >= $x + $width} continue
                set x [expr {$low + (($tap_high - $low + $site - 1) / $site) * $site}]
            }
            if {$x + $width <= min($window_high, [dict get $row high])} break
            incr index
        }
        $inst setOrient [dict get $row orient]
        $inst setLocation $x [dict get $row y]
        $inst setPlacementStatus FIRM
        dict set row next [expr {$x + $width + $site}]
        lset rows $index $row
    }
    puts [format "control_packs: %s: %d cells in %d rows of a %.1f um block at x = %.1f um" $label [llength $cells] \
        [expr {$index + 1}] [expr {double($block_width) / $dbu}] [expr {double($centre_x) / $dbu}]]
    return $rows
}

# Control inputs and their middle, by edge
foreach edge {north south} {
    set prefix [expr {$edge eq "north" ? "n_" : "s_"}]
    set names {}
    set xs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || ![string match $prefix* $name] || [regexp {_data\[} $name]} continue
        lappend names $name
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![llength $names]} { error "control_packs: no $edge control inputs" }
    dict set control_inputs $edge $names
    dict set control_middle $edge [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

# Sort the free registers by the edges of the control inputs in their cones
set edge_targets {north {} south {}}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    set ports [lindex [packs::cone [packs::data_pins $inst]] 1]
    set found {}
    foreach edge {south north} {
        foreach port $ports {
            if {$port in [dict get $control_inputs $edge]} {
                lappend found $edge
                break
            }
        }
    }
    if {![llength $found]} continue
    # A register with inputs from both edges goes south, where the budget is
    # shorter.
    dict lappend edge_targets [lindex $found 0] $inst
}

# Keep the shape tables with their readers
# Their entries have no control input in their cycle. The table feeds the
# north lookups of the slot pack, and its south copy the south stations'
# shape registers in the south pack.
set tables {north 0 south 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_command_arbiter\.shape_(rows|columns)\\?\[} $name]} {
        set edge north
    } elseif {[regexp {^u_command_arbiter\.south_(rows|columns)_inverted\\?\[} $name]} {
        set edge south
    } else {
        continue
    }
    dict incr tables $edge
    if {[$inst getPlacementStatus] eq "FIRM" || $inst in [dict get $edge_targets south] || $inst in [dict get $edge_targets north]} continue
    dict lappend edge_targets $edge $inst
}
if {[dict get $tables north] != 96 || [dict get $tables south] != 96} {
    error "control_packs: found [dict get $tables north] shape table and [dict get $tables south] south copy registers, expected 96 of each"
}

foreach port {s_in_ready s_out_cmd_ready n_rd_ready n_wr_ready} {
    set found 0
    foreach inst [dict get $edge_targets south] {
        if {[string match "u_command_arbiter.${port}\$*" [$inst getName]]} { set found 1 }
    }
    if {!$found} { error "control_packs: the ready register for $port is not in the south pack" }
}

# Copy and pack each edge's registers
foreach edge {south north} {
    set targets [dict get $edge_targets $edge]
    set sinks {}
    foreach inst $targets { lappend sinks {*}[packs::data_pins $inst] }
    set copies [packs::copy_cone $block $sinks ${edge}_cone]
    if {[llength $targets] > 200 || [llength $copies] > 1400} {
        error "control_packs: the $edge pack ([llength $targets] registers, [llength $copies] gates) is larger than this script was written for"
    }
    set deepest [dict get $edge_deepest $edge]
    set rows [lrange [dict get $edge_rows $edge] $deepest end]
    # Fill the south pack by columns, because its seven rows make a block
    # about 100 um wide
    set column [expr {$edge eq "south" ? 4 * $dbu : 0}]
    set order [packs::cone_order $targets $copies]
    set rows [packs::pack $order $rows [dict get $control_middle $edge] $dbu "$edge registers" 0 $column]
    if {$edge eq "south"} {
        set rows [packs::centre_shared $order $rows $dbu "$edge registers" {s_in_tile* s_out_cmd_tile*}]
    }
    dict set edge_rows $edge [concat [lrange [dict get $edge_rows $edge] 0 [expr {$deepest - 1}]] $rows]
}

# Copy and pack the quadrants' command cones in the north strip
# In the channels beside the rotator the pack met timing after the tree
# (-13.7 ps in run top 18, -62.7 ps in run top 22 with one copy per column),
# but the channels already carry the rotator's group nets and the links, and
# the first global route overflowed 1,693 to 3,295 times at the quadrants'
# inner corners. On that route's wires the setup repair of run top 24 left
# -264.4 ps on rd_extent. From the north strip (run top 19, -108.1 ps after
# the tree) the first global route overflowed 534 times, and the outputs run
# down over the partitions on M7 to the quadrants' pins. The pack takes the
# rows of a 40 um block under the north pack.
set slot_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trf_quadrant"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![regexp {^(rd|wr)_} [[$iterm getMTerm] getName]]} continue
        lassign [packs::driver [$iterm getNet]] kind driver
        if {$kind ne "inst" || [packs::sequential $driver]} continue
        lappend slot_sinks $iterm
    }
}
set slot_copies [packs::copy_cone $block $slot_sinks slot_cone]
if {[llength $slot_copies] > 900} {
    error "control_packs: the slot pack ([llength $slot_copies] gates) is larger than this script was written for"
}

# Sort the slot gates by the edges that their sources stand at
# In run top 31 the south candidates' compare (96 gates fed only from the
# south strip) stood in the north slot block, so u_south_station's
# move_in_column crossed the die twice to reach u_quadrant0/wr_extent[5] and
# missed by 137.8 ps at SS. Gates fed only from the south now stand in the
# south strip, gates fed from both edges (the final selects) beside the
# quadrants' pins, and the rest stay in the north block. A register not yet
# placed counts as north.
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set packs::edges_of [dict create]
proc packs::source_edges {inst middle} {
    variable edges_of
    if {[dict exists $edges_of $inst]} { return [dict get $edges_of $inst] }
    dict set edges_of $inst {}
    set edges {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [packs::driver [$iterm getNet]] kind driver
        if {$kind eq "port"} {
            set box [[[ord::get_db_block] findBTerm $driver] getBBox]
            lappend edges [expr {[$box yMax] < $middle ? "south" : "north"}]
        } elseif {$kind eq "inst" && [packs::sequential $driver]} {
            if {[$driver getPlacementStatus] ne "FIRM"} {
                lappend edges north
                continue
            }
            lassign [$driver getLocation] x y
            lappend edges [expr {$y < $middle ? "south" : "north"}]
        } elseif {$kind eq "inst"} {
            lappend edges {*}[packs::source_edges $driver $middle]
        }
    }
    set edges [lsort -unique $edges]
    dict set edges_of $inst $edges
    return $edges
}
set slot_groups {north {} south {} both {}}
foreach inst $slot_copies {
    set edges [packs::source_edges $inst $die_middle]
    if {$edges eq "south"} {
        dict lappend slot_groups south $inst
    } elseif {"south" in $edges} {
        dict lappend slot_groups both $inst
    } else {
        dict lappend slot_groups north $inst
    }
}
puts "control_packs: slot gates fed from the north [llength [dict get $slot_groups north]],\
    from the south [llength [dict get $slot_groups south]], from both [llength [dict get $slot_groups both]]"

set deepest [dict get $edge_deepest north]
set rows [lrange [dict get $edge_rows north] $deepest end]
set rows [packs::pack [dict get $slot_groups north] $rows [dict get $control_middle north] $dbu "slot" [expr {40 * $dbu}]]
dict set edge_rows north [concat [lrange [dict get $edge_rows north] 0 [expr {$deepest - 1}]] $rows]

# Pack the south slot gates east of the south pack
set deepest [dict get $edge_deepest south]
set rows [lrange [dict get $edge_rows south] $deepest end]
set south_end [tcl::mathfunc::max {*}[lmap row $rows { dict get $row next }]]
set rows [packs::pack [dict get $slot_groups south] $rows [expr {$south_end + 12 * $dbu}] $dbu "south slot"]
dict set edge_rows south [concat [lrange [dict get $edge_rows south] 0 [expr {$deepest - 1}]] $rows]

# Hold the shared selects in the channel beside the rotator
# Left to the global placer in run top 33, the select in front of
# u_quadrant0/wr_extent[5] went to the north strip with its north inputs,
# and the south candidate still crossed the die twice. Each select now stands
# at the middle of the quadrant pins it reaches, in the channel on their side
# of the rotator.
set rotator_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trf_coarse_rotator"} { set rotator_box [$inst getBBox] }
}
if {$rotator_box eq ""} { error "control_packs: no rotator instance" }
set channel_offset [expr {6 * $dbu}]
proc packs::quadrant_pins {inst} {
    set pins {}
    set todo [list $inst]
    array set seen {}
    while {[llength $todo]} {
        set gate [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[info exists seen($gate)]} continue
        set seen($gate) 1
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                if {[[$load getMaster] getName] eq "trf_quadrant"} {
                    lappend pins $sink
                } elseif {![packs::sequential $load]} {
                    lappend todo $load
                }
            }
        }
    }
    return $pins
}
foreach inst [dict get $slot_groups both] {
    set pins [packs::quadrant_pins $inst]
    if {![llength $pins]} { error "control_packs: the shared select [$inst getName] reaches no quadrant pin" }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins] < $die_middle ? [$rotator_box yMin] - $channel_offset : [$rotator_box yMax] + $channel_offset}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
