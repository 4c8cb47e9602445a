# South handshake registers with private fan-in cones
#
# Sourced by port_registers.tcl once the slice registers are in the strips.
#
# A south input has 450 ps inside the die (550 ps budget), and the north
# inputs 600 ps. The registers that take a south control input within the
# cycle also take north inputs through the arbiter (the ready registers, the
# grants and the rotator write controls), and synthesis shares their
# next-state gates with the rest of the arbiter. A wire-length placer then put
# those gates between the two edges, and a south input crossed the die twice
# on its way back to a south register: s_out_cmd_valid to s_out_cmd_ready
# missed by 181.0 ps in run top 14 (HB4 hold cell 139 ps, 180 ps of wire).
#
# Each such register therefore goes to the south strip beside the south
# control pins, with a private copy of its combinational fan-in cone: a north
# input then crosses the die once, within its 600 ps. The originals of the
# copied gates keep their other loads, and a gate left without a load is
# removed. The cells stay FIRM through global placement only
# (release_port_registers.tcl frees them).
#
# Inputs: block, dbu and the strip rows (edge_rows, edge_deepest) of
# port_registers.tcl. The clock, scan enable and scan input pins are not
# traced.

namespace eval south_registers {}

set south_control_inputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} continue
    if {![string match s_* $name] || [regexp {_data\[} $name]} continue
    lappend south_control_inputs $name
}
if {![llength $south_control_inputs]} { error "south_registers: no south control inputs" }

# Registers, latches, clock gates and the partitions end a cone
proc south_registers::sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

proc south_registers::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {}
}

proc south_registers::data_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        lappend pins $iterm
    }
    return $pins
}

# Trace one register's fan-in cone to registers, blocks and ports
proc south_registers::cone {inst} {
    set gates {}
    set ports {}
    set todo [lmap iterm [south_registers::data_pins $inst] { $iterm getNet }]
    array set seen {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        lassign [south_registers::driver $net] kind driver
        if {$kind eq "port"} {
            lappend ports $driver
            continue
        }
        if {$kind ne "inst" || [south_registers::sequential $driver]} continue
        lappend gates $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
        }
    }
    return [list $gates $ports]
}

# Find the registers that take a south control input within the cycle
# The slice registers are already FIRM in the strips and are left out.
set south_targets {}
set south_cone {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    lassign [south_registers::cone $inst] gates ports
    set south_ports 0
    foreach port $ports {
        if {$port in $south_control_inputs} { incr south_ports }
    }
    if {!$south_ports} continue
    lappend south_targets $inst
    foreach gate $gates { dict set south_cone $gate 1 }
}
set south_cone [dict keys $south_cone]
puts "south_registers: [llength $south_targets] registers take a south control input, [llength $south_cone] gates in their cones"
foreach port {s_in_ready s_out_cmd_ready n_rd_ready n_wr_ready} {
    set found 0
    foreach inst $south_targets {
        if {[string match "u_command_arbiter.${port}\$*" [$inst getName]]} { set found 1 }
    }
    if {!$found} { error "south_registers: the ready register for $port is not among them" }
}
if {[llength $south_targets] > 80 || [llength $south_cone] > 400} {
    error "south_registers: the cones are larger than this script was written for"
}

# Copy the cone
# Each copy drives a net of its own, and its inputs come from the copy of
# their driver where that is in the cone.
set copy_net [dict create]
set copy_of [dict create]
set index 0
foreach gate $south_cone {
    set copy [odb::dbInst_create $block [$gate getMaster] "south_cone_$index"]
    dict set copy_of $gate $copy
    foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [odb::dbNet_create $block "south_cone_${index}_$pin"]
        dict set copy_net [$iterm getNet] $net
        [$copy findITerm $pin] connect $net
    }
    incr index
}
foreach gate $south_cone {
    set copy [dict get $copy_of $gate]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $copy_net $net]} { set net [dict get $copy_net $net] }
        [$copy findITerm $pin] connect $net
    }
}
set rewired 0
foreach inst $south_targets {
    foreach iterm [south_registers::data_pins $inst] {
        set net [$iterm getNet]
        if {![dict exists $copy_net $net]} continue
        $iterm disconnect
        $iterm connect [dict get $copy_net $net]
        incr rewired
    }
}
# Supplies of the copies, by the block's own connection rules
global_connect

# Remove originals left without a load
set removed 0
set removed_gates [dict create]
set changed 1
while {$changed} {
    set changed 0
    foreach gate $south_cone {
        if {[dict exists $removed_gates $gate]} continue
        set loads 0
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} continue
        set nets {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        dict set removed_gates $gate 1
        odb::dbInst_destroy $gate
        foreach net $nets { odb::dbNet_destroy $net }
        incr removed
        set changed 1
    }
}
puts "south_registers: copied [llength $south_cone] gates, rewired $rewired register pins, removed $removed originals left without a load"

# Pack the registers and the copies beside the south control pins
# They fill a block of rows under the slice registers, centred on the pins.
set control_x {}
foreach name $south_control_inputs {
    set box [[$block findBTerm $name] getBBox]
    lappend control_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centre_x [expr {([tcl::mathfunc::min {*}$control_x] + [tcl::mathfunc::max {*}$control_x]) / 2}]
set cells [concat $south_targets [dict values $copy_of]]
set area 0
foreach inst $cells {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set rows [lrange [dict get $edge_rows south] [dict get $edge_deepest south] end]
set row_height [dict get [lindex $rows 0] height]
# Aim at half the block's sites filled, so detailed placement can interleave.
set block_width [expr {int(2.0 * $area / $row_height / [llength $rows])}]
set block_width [expr {max($block_width, 20 * $dbu)}]
set low_x [expr {$centre_x - $block_width / 2}]
set high_x [expr {$centre_x + $block_width / 2}]
set row_index 0
set placed 0
foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    while 1 {
        if {$row_index >= [llength $rows]} { error "south_registers: no room left in the south strip" }
        set row [lindex $rows $row_index]
        set site [dict get $row site]
        set low [dict get $row low]
        set x [expr {max([dict get $row next], $low + (($low_x - $low + $site - 1) / $site) * $site)}]
        foreach tap [dict get $row taps] {
            lassign $tap tap_low tap_high
            if {$tap_high <= $x || $tap_low >= $x + $width} continue
            set x [expr {$low + (($tap_high - $low + $site - 1) / $site) * $site}]
        }
        if {$x + $width <= min($high_x, [dict get $row high])} break
        incr row_index
    }
    $inst setOrient [dict get $row orient]
    $inst setLocation $x [dict get $row y]
    $inst setPlacementStatus FIRM
    dict set row next [expr {$x + $width + $site}]
    lset rows $row_index $row
    incr placed
}
dict set edge_rows south [concat [lrange [dict get $edge_rows south] 0 [expr {[dict get $edge_deepest south] - 1}]] $rows]
puts [format "south_registers: %d cells in %d rows of a %.1f um block at x = %.1f um" $placed [expr {$row_index + 1}] \
    [expr {double($block_width) / $dbu}] [expr {double($centre_x) / $dbu}]]
