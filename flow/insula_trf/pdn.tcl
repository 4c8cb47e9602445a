# Insula-TRF power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the partitions
set partitions {}
set quadrant_boxes {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        trf_quadrant {
            lappend partitions $inst
            lappend quadrant_boxes [$inst getBBox]
        }
        trf_coarse_rotator {
            lappend partitions $inst
            set rotator_box [$inst getBBox]
        }
    }
}

# Mesh sizes
# Each rail has a bump every 50 um, so the straps of each rail are 25 um
# apart in both directions and every second crossing carries a bump.
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 25.0

# Offset of a strap pair centred on a coordinate, all in microns
proc pair_offset {centre origin width spacing pitch} {
    set offset [expr {fmod($centre - ($width + $spacing) / 2.0 - $origin, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    return [format %.3f $offset]
}

# Locate the channels
set west_edge [tcl::mathfunc::min {*}[lmap box $quadrant_boxes {$box xMax}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $quadrant_boxes {$box xMin}]]
set south_row_top [tcl::mathfunc::min {*}[lmap box $quadrant_boxes {$box yMax}]]
set north_row_bottom [tcl::mathfunc::max {*}[lmap box $quadrant_boxes {$box yMin}]]
set centre_channel [expr {($west_edge + $east_edge) / 2.0 / $dbu}]
set south_channel [expr {($south_row_top + [$rotator_box yMin]) / 2.0 / $dbu}]
set north_channel [expr {([$rotator_box yMax] + $north_row_bottom) / 2.0 / $dbu}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Place the mesh
# A pair of M9 straps runs down the centre channel, which no other M9 strap
# reaches. M8 takes two sets of straps, one centred on each channel beside
# the rotator. Each set also crosses the station strip beyond it, because
# the strips are about 100 um from the channels.
set m9_offset [pair_offset $centre_channel $core_x $mesh_width $mesh_spacing $mesh_pitch]
set m8_south_offset [pair_offset $south_channel $core_y $mesh_width $mesh_spacing $mesh_pitch]
set m8_north_offset [pair_offset $north_channel $core_y $mesh_width $mesh_spacing $mesh_pitch]
puts "pdn: M9 offset $m9_offset um, M8 offsets $m8_south_offset and $m8_north_offset um"

# Check that each station strip holds a pair of M8 straps
set pair [expr {$mesh_width + $mesh_spacing + $mesh_width}]
set south_strip_top [tcl::mathfunc::min {*}[lmap box $quadrant_boxes {$box yMin}]]
set north_strip_bottom [tcl::mathfunc::max {*}[lmap box $quadrant_boxes {$box yMax}]]
set strips [list south $core_y [expr {$south_strip_top / double($dbu)}] $m8_south_offset \
    north [expr {$north_strip_bottom / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $m8_north_offset]
foreach {name low high offset} $strips {
    set start [expr {$core_y + $offset - $mesh_width / 2.0}]
    set first [expr {$start + ceil(($low - $start) / $mesh_pitch) * $mesh_pitch}]
    if {$first + $pair > $high} {
        error "pdn.tcl: no M8 strap pair fits in the $name station strip ($low to $high um)"
    }
}

# Top logic grid
# Rails and M5 straps serve the station strips and the channels, and the M5
# straps reach M8 directly. The top has no M6 straps, because in the channels
# beside the rotator they took 27 of the 185 M6 tracks that the group
# spreading needs. The partitions' obstructions stop the straps at each
# partition edge.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M8} -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_south_offset
add_pdn_stripe -grid {top} -layer {M8} -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_north_offset
add_pdn_stripe -grid {top} -layer {M9} -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

# Add an M9 pair over the centre of each quadrant column
# The quadrants' current enters the top at their M6 supply pins, which are
# 0.288 um wide. In run top 10 it spread along them from the quadrant's
# centre to the nearest stacks 12.4 um away, and the quadrant instances
# dropped 131 mV, 18.8% of the supply. A pair centred on each column puts a
# stack beside that entry point. The pairs fall between the mesh pairs.
set column_centres [lmap box $quadrant_boxes {expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]
set west_column [tcl::mathfunc::min {*}$column_centres]
set east_column [tcl::mathfunc::max {*}$column_centres]
set column_pitch [expr {$east_column - $west_column}]
set column_offset [pair_offset $west_column $core_x $mesh_width $mesh_spacing $column_pitch]
add_pdn_stripe -grid {top} -layer {M9} -width $mesh_width -spacing $mesh_spacing -pitch $column_pitch \
    -offset $column_offset -number_of_straps 2
puts "pdn: quadrant column pairs at $west_column and $east_column um"

# Connect the layers
# V6 cuts need 78 nm and V8 cuts 114 nm, wider than pdngen's default arrays.
# Stacks that reach M9 take the wider pitch for every cut.
# A full M5 to M8 stack under a 1.6 um M8 strap closes 24 M6 tracks at every
# M5 strap, which in a channel cuts every horizontal M6 wire under the strap.
# Four rows of cuts close six tracks and still carry the top logic's current
# with a few millivolts to spare.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the partitions
# A macro grid's via stacks keep the top grid's M7 and M8 off the whole
# partition, so each partition carries its own M8 straps, in line with the
# south set. Via stacks drop from the M9 straps to the partition's M6 supply
# pins wherever they cross. A stack as wide as the 1.6 um M9 strap closed 25
# M7 tracks every 5.4 um under each strap, and the slice wires over the
# quadrant rows overflowed M7 beside every strap (run top 9). With six
# columns of cuts the M7 pads were 0.67 and 0.92 um wide, over the kit's
# 0.64 um M7 width limit (20 markers in run top 10), so each stack takes
# three columns.
foreach inst $partitions {
    set name [$inst getName]
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set offset [pair_offset $south_channel $bottom $mesh_width $mesh_spacing $mesh_pitch]
    define_pdn_grid -name $name -voltage_domains {CORE} -macro -instances "^$name\$" -grid_over_boundary
    add_pdn_stripe -grid $name -layer {M8} -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset
    add_pdn_connect -grid $name -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 3
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch {0.114 0.114}
}
