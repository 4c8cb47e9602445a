# Placed rotator report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/placed_summary.rpt w]

# Report slack at each corner
foreach scene [sta::scenes] {
    set name $scene
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set line [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $name \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    puts $line
    puts $report $line
}
report_checks -path_delay max -group_path_count 3 -format end > $::env(REPORTS_DIR)/placed_setup_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $::env(REPORTS_DIR)/placed_setup_path.rpt
report_checks -path_delay min > $::env(REPORTS_DIR)/placed_hold_path.rpt

# Count cells and area
set cell_area 0.0
set cells 0
set flops 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    if {[string match SDFH* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set line [format "cells %d (scan flops %d), cell area %.1f um2, core %.1f um2, utilisation %.1f%%" \
    $cells $flops $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
puts $line
puts $report $line
close $report

# Write the DEF for the picture
write_def $::env(REPORTS_DIR)/3_place.def
