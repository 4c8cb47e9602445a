# Clock buffer spacing

# Spread the large clock buffers
# The tree builder gives trees with the same sinks the same buffer places. In
# runs top 36 to 38 the second-level buffers of the north station's read and
# write data clocks (four BUFx16f) stood within 1.2 um of each other at the
# top of the north strip and made the top's worst IR point, 14.1 mV (2.014%),
# where the rest of those rows dropped 10.5 to 12.8 mV. Each BUFx16f above
# the leaves of a tree that stands within 3 um of another one already kept,
# in its own row or the next, moves along its row until it is clear. The
# leaf buffers stay with their registers. The legalisation at the end of the
# stage finds the moved buffers' sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clear_x [expr {round(3.0 * $dbu)}]
set clear_y [expr {round(0.6 * $dbu)}]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] }
}

namespace eval spread {}

proc spread::close {x y width kept clear_x clear_y} {
    foreach place $kept {
        lassign $place other_x other_y other_width
        if {abs($y - $other_y) < $clear_y && $x < $other_x + $other_width + $clear_x && $other_x < $x + $width + $clear_x} {
            return 1
        }
    }
    return 0
}

proc spread::inside {x y width height core partitions} {
    if {$x < [$core xMin] || $x + $width > [$core xMax]} { return 1 }
    foreach box $partitions {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} { return 1 }
    }
    return 0
}

set buffers {}
foreach inst [$block getInsts] {
    if {![string match BUFx16f* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {[string match clkbuf_leaf_* [$inst getName]]} continue
    lappend buffers $inst
}

set kept {}
set moved 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x $x
    set movable [expr {[$inst getPlacementStatus] eq "PLACED"}]
    if {$movable && [spread::close $x $y $width $kept $clear_x $clear_y]} {
        set new_x ""
        foreach step {1 -1 2 -2 3 -3 4 -4} {
            set try [expr {$x + $step * ($width + $clear_x)}]
            if {[spread::inside $try $y $width $height $core $partitions]} continue
            if {[spread::close $try $y $width $kept $clear_x $clear_y]} continue
            set new_x $try
            break
        }
        if {$new_x eq ""} {
            puts "spread_clock_buffers: [$inst getName] found no clear place and stays"
            set new_x $x
        } else {
            $inst setLocation $new_x $y
            incr moved
        }
    }
    lappend kept [list $new_x $y $width]
}
puts "spread_clock_buffers: moved $moved of [llength $buffers] BUFx16f clock buffers above the leaves"
