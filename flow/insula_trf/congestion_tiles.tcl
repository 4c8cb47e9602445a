# Congestion tiles

# Read the routed database when run on its own
if {![info exists block]} {
    read_db $::env(VIEW_GRT_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set report_dir $::env(REPORTS_DIR)
}

# Write the demand of each 4 um tile for the congestion map
set tile [expr {4 * $dbu}]
set columns [expr {([$die dx] + $tile - 1) / $tile}]
set rows [expr {([$die dy] + $tile - 1) / $tile}]
array set demand {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set first_column [expr {max(0, ([$box xMin] - [$die xMin]) / $tile)}]
        set last_column [expr {min($columns - 1, ([$box xMax] - [$die xMin] - 1) / $tile)}]
        set first_row [expr {max(0, ([$box yMin] - [$die yMin]) / $tile)}]
        set last_row [expr {min($rows - 1, ([$box yMax] - [$die yMin] - 1) / $tile)}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                if {[info exists demand($layer,$column,$row)]} {
                    incr demand($layer,$column,$row)
                } else {
                    set demand($layer,$column,$row) 1
                }
            }
        }
    }
}
# Collect the partitions' obstructions in top coordinates
set blocked {}
proc place_point {orient origin_x origin_y x y} {
    switch $orient {
        R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
        MX { return [list [expr {$origin_x + $x}] [expr {$origin_y - $y}]] }
        MY { return [list [expr {$origin_x - $x}] [expr {$origin_y + $y}]] }
        R180 { return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
        default { error "congestion_tiles: orientation $orient is not handled" }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    foreach box [$master getObstructions] {
        lassign [place_point $orient $origin_x $origin_y [$box xMin] [$box yMin]] x1 y1
        lassign [place_point $orient $origin_x $origin_y [$box xMax] [$box yMax]] x2 y2
        dict lappend blocked [[$box getTechLayer] getName] \
            [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
}
# The partitions' M6 blockage is held as routing obstructions of the top
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend blocked [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Give each tile its free tracks
# A tile whose centre lies under an obstruction of a layer has none there.
# The rest follow the layer pitch and the layer adjustment.
set tile_um [expr {double($tile) / $dbu}]
set map [open $report_dir/congestion_tiles.csv w]
puts $map "tile_um,$tile_um,columns,$columns,rows,$rows"
puts $map "layer,column,row,guides,capacity"
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [expr {0.75 * $tile / [$layer getPitch]}]
    set boxes [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : {}}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {[$die xMin] + $column * $tile + $tile / 2}]
            set y [expr {[$die yMin] + $row * $tile + $tile / 2}]
            set capacity $tracks
            foreach box $boxes {
                lassign $box xl yl xh yh
                if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
                    set capacity 0
                    break
                }
            }
            set guides [expr {[info exists demand($layer_name,$column,$row)] ? $demand($layer_name,$column,$row) : 0}]
            puts $map [format "%s,%d,%d,%d,%.1f" $layer_name $column $row $guides $capacity]
        }
    }
}
close $map
puts "global_route: wrote congestion tiles, m7 and group spreading reports to $report_dir"
