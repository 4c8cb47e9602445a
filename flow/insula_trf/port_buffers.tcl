# Output buffers at their ports

# The placer puts each output port's buffer beside its driver, and the
# resizer does not repair a wire whose load is a port. In run top 41 quadrant
# 3's chain end left the channel at x = 187 um on one buffer, about 190 um of
# wire from scan_out[23] on the west edge (593 ps of slew at the port, the
# limit is 320 ps), and the global route of run top 42 read 751 ps on
# scan_out[22]. Every output port gets a buffer on the row site nearest
# the port where that site is more than the distance below (um) nearer the
# port than the driver, so that the long wire ends on a cell pin, which the
# design repair after this step buffers to the slew limit.

namespace eval port_buffers {
    variable distance 30.0
    variable master BUFx4f_ASAP7_75t_R
}

# The row site nearest a point, in database units
proc port_buffers::nearest_site {block x y width} {
    set best ""
    set best_distance 1e30
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set left [$box xMin]
        set right [expr {[$box xMax] - $width}]
        if {$right < $left} continue
        set sx [expr {min(max($x, $left), $right)}]
        set sx [expr {$left + (($sx - $left) / $site_width) * $site_width}]
        set sy [$box yMin]
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best [list $sx $sy]
            set best_distance $distance
        }
    }
    return $best
}

proc port_buffers::insert {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::port_buffers::master]
    if {$master eq "NULL"} { error "port_buffers.tcl: no $::port_buffers::master" }
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$driver getAvgXY] ok dx dy
        if {!$ok} { lassign [[$driver getInst] getLocation] dx dy }
        set far [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        lassign [port_buffers::nearest_site $block $px $py [$master getWidth]] sx sy
        if {$sx eq ""} { error "port_buffers.tcl: no row for [$bterm getName]" }
        set near [expr {(abs($sx - $px) + abs($sy - $py)) / double($dbu)}]
        if {$far - $near <= $::port_buffers::distance} continue
        set name port_buffer_$added
        insert_buffer -buffer_cell $::port_buffers::master -net [get_nets [$net getName]] \
            -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] \
            -buffer_name $name -net_name port_buffer_net_$added
        puts [format "port_buffers: %s driver %.1f um away, buffer at (%.1f, %.1f) um, %.1f um away" [$bterm getName] $far \
            [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $near]
        incr added
    }
    puts "port_buffers: $added output buffers placed at their ports"
    return $added
}

port_buffers::insert
