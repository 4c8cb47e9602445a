# Partition abstract

# The abstract blocks M1 to M5 over the whole partition, except a strip along
# each edge that carries pins on that layer. M7 and above stay free for the
# top. The partition's M6 blockage (all of M6 but the reserved bands and the
# pin strips) goes to a blockage file beside the abstract, which the top's
# floorplan turns into routing obstructions of its own. The global router
# copies a block's obstructions on the layer just below the top routing layer
# onto that layer (GlobalRouter::extendObstructions), so M6 in the abstract
# would close M7 over every partition wherever M6 is closed.
# write_abstract_lef is not used: on a placed database it would leave the
# still unrouted signal layers open to the top's router.

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set name [$block getName]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set blocked_layers {M1 M2 M3 M4 M5 M6}
set blockage_layer M6
set pin_clearance [expr {int(0.1 * $dbu)}]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_text {box} {
    global x0 y0
    lassign $box xl yl xh yh
    return "RECT [um [expr {$xl - $x0}]] [um [expr {$yl - $y0}]] [um [expr {$xh - $x0}]] [um [expr {$yh - $y0}]] ;"
}

# Subtract one rectangle from a list of rectangles
proc subtract {boxes cut} {
    lassign $cut cxl cyl cxh cyh
    set result {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        if {$cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl} {
            lappend result $box
            continue
        }
        if {$cyl > $yl} { lappend result [list $xl $yl $xh $cyl] }
        if {$cyh < $yh} { lappend result [list $xl $cyh $xh $yh] }
        set low [expr {max($yl, $cyl)}]
        set high [expr {min($yh, $cyh)}]
        if {$cxl > $xl} { lappend result [list $xl $low $cxl $high] }
        if {$cxh < $xh} { lappend result [list $cxh $low $xh $high] }
    }
    return $result
}

# Collect signal pins and the edge strips they need
set pins {}
array set strips {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layer $rect]
            set depth_x [expr {[$box getDX] + $pin_clearance}]
            set depth_y [expr {[$box getDY] + $pin_clearance}]
            if {[$box yMax] >= [$die yMax]} {
                set strips($layer,north) [expr {max([expr {[info exists strips($layer,north)] ? $strips($layer,north) : 0}], $depth_y)}]
            }
            if {[$box yMin] <= [$die yMin]} {
                set strips($layer,south) [expr {max([expr {[info exists strips($layer,south)] ? $strips($layer,south) : 0}], $depth_y)}]
            }
            if {[$box xMax] >= [$die xMax]} {
                set strips($layer,east) [expr {max([expr {[info exists strips($layer,east)] ? $strips($layer,east) : 0}], $depth_x)}]
            }
            if {[$box xMin] <= [$die xMin]} {
                set strips($layer,west) [expr {max([expr {[info exists strips($layer,west)] ? $strips($layer,west) : 0}], $depth_x)}]
            }
        }
    }
}
puts "abstract: [llength $pins] signal pin shapes"

# Collect supply straps on the top supply layer
set supply_layer M6
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] ne $supply_layer} continue
            lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    lappend supplies [list [$net getName] [$net getSigType] $shapes]
    puts "abstract: [$net getName] has [llength $shapes] $supply_layer straps"
}

# Collect the reserved bands
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "abstract: [llength $bands] reserved M6 bands"

# Open the band ends to the die edge
# A band drawn over the core leaves a ring sliver closed at each end, and the
# top could then not enter the band from a channel. A sliver opens only where
# the layout has no M6 shape of its own.
set m6_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
                lappend m6_shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

# Read the signal wires on M6 from the DEF beside the database
# OpenDB's Tcl interface gives no walk over a net's wire shapes.
set def_path "[file rootname $::env(VIEW_ODB)].def"
set def_read [file exists $def_path]
if {$def_read} {
    set half_width [expr {[[$tech findLayer M6] getWidth] / 2}]
    set def [open $def_path r]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[string first " M6 " $line] < 0} continue
        foreach {match x1 y1 x2 y2} [regexp -all -inline {M6 (?:\S+ )?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)} $line] {
            if {$x2 eq "*"} { set x2 $x1 }
            if {$y2 eq "*"} { set y2 $y1 }
            lappend m6_shapes [list [expr {min($x1, $x2) - $half_width}] [expr {min($y1, $y2) - $half_width}] \
                [expr {max($x1, $x2) + $half_width}] [expr {max($y1, $y2) + $half_width}]]
        }
    }
    close $def
    puts "abstract: [llength $m6_shapes] M6 shapes in the layout"
} else {
    puts "abstract: no DEF beside the database, the band ends stay closed"
}
foreach pin $pins {
    if {[lindex $pin 3] eq "M6"} { lappend m6_shapes [lindex $pin 4] }
}
set m6_spacing [[$tech findLayer M6] getSpacing]

proc overlaps {box shapes margin} {
    lassign $box xl yl xh yh
    foreach shape $shapes {
        lassign $shape sxl syl sxh syh
        if {$sxl - $margin < $xh && $sxh + $margin > $xl && $syl - $margin < $yh && $syh + $margin > $yl} {
            return 1
        }
    }
    return 0
}

set opened {}
foreach band $bands {
    lassign $band xl yl xh yh
    set west [list [$die xMin] $yl $xl $yh]
    if {$def_read && $xl > [$die xMin] && ![overlaps $west $m6_shapes $m6_spacing]} { set xl [$die xMin] }
    set east [list $xh $yl [$die xMax] $yh]
    if {$def_read && $xh < [$die xMax] && ![overlaps $east $m6_shapes $m6_spacing]} { set xh [$die xMax] }
    if {$xl != [lindex $band 0] || $xh != [lindex $band 2]} {
        puts "abstract: band at y [um $yl] to [um $yh] opened from x [um $xl] to [um $xh]"
    }
    lappend opened [list $xl $yl $xh $yh]
}
set bands $opened
# An early database may have no grid yet. Its abstract is good for a first
# top floorplan only, so it needs VIEW_EARLY set.
if {![llength $bands]} {
    if {![info exists ::env(VIEW_EARLY)]} {
        error "abstract: $name has no reserved M6 band"
    }
    puts "abstract: no reserved M6 band in an early database, M6 is blocked whole"
}

# Write the macro
set lef [open $::env(VIEW_LEF) w]
puts $lef "# Abstract of $name, generated by flow/insula_trf/abstract_lef.tcl from [file tail $::env(VIEW_ODB)]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

foreach pin $pins {
    lassign $pin pin_name direction use layer rect
    puts $lef "  PIN $pin_name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect_text $rect]"
    puts $lef "    END"
    puts $lef "  END $pin_name"
}

foreach supply $supplies {
    lassign $supply net_name use shapes
    puts $lef "  PIN $net_name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $supply_layer ;"
    foreach rect $shapes { puts $lef "        [rect_text $rect]" }
    puts $lef "    END"
    puts $lef "  END $net_name"
}

# Write the obstructions
puts $lef "  OBS"
set full [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach layer $blocked_layers {
    set boxes $full
    if {$layer eq "M6"} {
        foreach band $bands { set boxes [subtract $boxes $band] }
    }
    foreach edge {north south east west} {
        if {![info exists strips($layer,$edge)]} continue
        set depth $strips($layer,$edge)
        switch $edge {
            north { set cut [list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]] }
            south { set cut [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]] }
            east  { set cut [list [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax]] }
            west  { set cut [list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]] }
        }
        set boxes [subtract $boxes $cut]
    }
    if {$layer eq $blockage_layer} {
        set blockage_boxes $boxes
        continue
    }
    puts $lef "    LAYER $layer ;"
    foreach box $boxes { puts $lef "      [rect_text $box]" }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef "END LIBRARY"
close $lef
puts "abstract: wrote $::env(VIEW_LEF)"

# Write the M6 blockage
# One rectangle a line, layer and corners in microns from the partition's
# lower left corner, unoriented.
set blockage [open $::env(VIEW_BLOCKAGE) w]
puts $blockage "# M6 blockage of $name, generated by flow/insula_trf/abstract_lef.tcl from [file tail $::env(VIEW_ODB)]"
foreach box $blockage_boxes {
    lassign $box xl yl xh yh
    puts $blockage "$blockage_layer [um [expr {$xl - $x0}]] [um [expr {$yl - $y0}]] [um [expr {$xh - $x0}]] [um [expr {$yh - $y0}]]"
}
close $blockage
puts "abstract: wrote [llength $blockage_boxes] $blockage_layer blockage rectangles to $::env(VIEW_BLOCKAGE)"
