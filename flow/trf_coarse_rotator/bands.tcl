# Reserved M6 bands

# Block the outer sixth of the height on M6 at both edges
# Together they are a third of the M6 tracks, left to the top for the group
# spreading beside the channels. The top reads them back from the abstract.
set block [ord::get_db_block]
set die [$block getDieArea]
set band_height [expr {[$die dy] / 6}]
set m6 [[ord::get_db_tech] findLayer M6]

foreach {y_low y_high} [list [$die yMin] [expr {[$die yMin] + $band_height}] \
        [expr {[$die yMax] - $band_height}] [$die yMax]] {
    odb::dbObstruction_create $block $m6 [$die xMin] $y_low [$die xMax] $y_high
    puts "M6 band [format %.3f [expr {$y_low / 1000.0}]] to [format %.3f [expr {$y_high / 1000.0}]] um"
}
