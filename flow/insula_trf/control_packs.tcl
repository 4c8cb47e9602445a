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
#     beside the south control pins;
#   north: every other register that takes a north control input within the
#     cycle, beside the north control pins;
#   slot: the cones of the quadrants' command inputs (rd_* and wr_*), one
#     copy for each column of quadrants, in the channel rows over its
#     quadrants' command pins.
# A north input then crosses the die once, within its 600 ps, and the slot
# logic stands in one place. The originals of copied gates keep their other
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

# Pack cells FIRM into rows, in a block centred on centre_x
# rows: row dicts (row low high y height site orient next taps), nearest
# first. Returns the rows with their fill.
proc packs::pack {cells rows centre_x dbu label {width 0}} {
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
    set index 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        while 1 {
            if {$index >= [llength $rows]} { error "control_packs: no room left for the $label pack" }
            set row [lindex $rows $index]
            set site [dict get $row site]
            set low [dict get $row low]
            set start [expr {max($low_x, $low)}]
            set x [expr {max([dict get $row next], $low + (($start - $low + $site - 1) / $site) * $site)}]
            foreach tap [dict get $row taps] {
                lassign $tap tap_low tap_high
                if {$tap_high <= $x || $tap_low >= $x + $width} continue
                set x [expr {$low + (($tap_high - $low + $site - 1) / $site) * $site}]
            }
            if {$x + $width <= min($high_x, [dict get $row high])} break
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
    if {[llength $targets] > 80 || [llength $copies] > 400} {
        error "control_packs: the $edge pack ([llength $targets] registers, [llength $copies] gates) is larger than this script was written for"
    }
    set deepest [dict get $edge_deepest $edge]
    set rows [lrange [dict get $edge_rows $edge] $deepest end]
    set rows [packs::pack [concat $targets $copies] $rows [dict get $control_middle $edge] $dbu "$edge registers"]
    dict set edge_rows $edge [concat [lrange [dict get $edge_rows $edge] 0 [expr {$deepest - 1}]] $rows]
}

# Copy and pack the quadrants' command cones in the channels
# One pack in the south channel's middle (run top 18) met timing after the
# tree, but it crowded the channel where the quadrants' inner corners meet
# the centre channel, and the first global route overflowed 3,295 times
# there (539 without it). Packs in the strips (runs top 19 and top 20) routed
# like the rest (534), but their paths crossed the die from the other strip's
# grant registers and came back, and missed by 108 to 187 ps after the tree.
# Each column of quadrants therefore takes its own copy of the cones, in a
# 40 um block of channel rows straight over its quadrants' command pins, the
# rows beside the rotator first, the west one in the south channel and the
# east one in the north channel, away from the crowded corners. The block is
# kept dense: spread over 100 um at half fill (run top 21), the cone's own
# wires cost 240 ps.
set rotator_box [[$block findInst u_coarse_rotator] getBBox]
set rotator_middle_x [expr {([$rotator_box xMin] + [$rotator_box xMax]) / 2}]
set slot_sinks {west {} east {}}
set slot_x {west {} east {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trf_quadrant"} continue
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $rotator_middle_x ? "west" : "east"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![regexp {^(rd|wr)_} [[$iterm getMTerm] getName]]} continue
        lassign [packs::driver [$iterm getNet]] kind driver
        if {$kind ne "inst" || [packs::sequential $driver]} continue
        dict lappend slot_sinks $side $iterm
        set pin [$iterm getBBox]
        dict lappend slot_x $side [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
}

# Rows of each channel, nearest the rotator first
set south_top [$rotator_box yMin]
set north_bottom [$rotator_box yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trf_quadrant"} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$rotator_box yMin]} { set south_top [$box yMax] }
    if {[$box yMin] >= [$rotator_box yMax]} { set north_bottom [$box yMin] }
}
array set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}
set channel_rows {south {} north {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south_top && [$box yMax] <= [$rotator_box yMin]} {
        set channel south
        set distance [expr {[$rotator_box yMin] - [$box yMax]}]
    } elseif {[$box yMin] >= [$rotator_box yMax] && [$box yMax] <= $north_bottom} {
        set channel north
        set distance [expr {[$box yMin] - [$rotator_box yMax]}]
    } else {
        continue
    }
    set taps [expr {[info exists occupied([$box yMin])] ? [lsort -integer -index 0 $occupied([$box yMin])] : {}}]
    dict lappend channel_rows $channel [list $distance [dict create row $row low [$box xMin] high [$box xMax] \
        y [$box yMin] height [$box dy] site [[$row getSite] getWidth] orient [$row getOrient] next [$box xMin] taps $taps]]
}

foreach {side channel} {west south east north} {
    set copies [packs::copy_cone $block [dict get $slot_sinks $side] ${side}_slot_cone]
    if {[llength $copies] > 900} {
        error "control_packs: the $side slot pack ([llength $copies] gates) is larger than this script was written for"
    }
    set rows [lmap entry [lsort -integer -index 0 [dict get $channel_rows $channel]] { lindex $entry 1 }]
    if {![llength $rows]} { error "control_packs: no rows in the $channel channel" }
    set xs [dict get $slot_x $side]
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    packs::pack $copies $rows $centre_x $dbu "$side slot" [expr {40 * $dbu}]
}
