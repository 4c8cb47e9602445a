# Insula-TRF placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

# Find the partitions
set quadrant_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "trf_quadrant"} {
        regexp {([0-9]+)$} [$inst getName] -> number
        dict set quadrant_boxes $number [$inst getBBox]
    } elseif {$master eq "trf_coarse_rotator"} {
        set rotator_box [$inst getBBox]
    }
}
set north_row [dict get $quadrant_boxes 1]
set south_row [dict get $quadrant_boxes 0]
set west_box [dict get $quadrant_boxes 0]
set east_box [dict get $quadrant_boxes 3]

# Name the region of a point
proc region {x y} {
    global north_row south_row rotator_box west_box east_box
    if {$y >= [$north_row yMax]} { return north_strip }
    if {$y < [$south_row yMin]} { return south_strip }
    if {$y >= [$rotator_box yMax] && $y < [$north_row yMin]} { return north_channel }
    if {$y >= [$south_row yMax] && $y < [$rotator_box yMin]} { return south_channel }
    if {$x >= [$west_box xMax] && $x < [$east_box xMin]} { return centre_channel }
    return beside_partitions
}

# Count the top's cells in each region
set regions {north_strip north_channel centre_channel south_channel south_strip beside_partitions}
foreach name $regions {
    dict set cells $name 0
    dict set area $name 0.0
    dict set stations $name 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set name [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr cells $name
    dict set area $name [expr {[dict get $area $name] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^u_(north_station|south_station|move_out_queue)\.} [$inst getName]] && [string match SDFH* [$master getName]]} {
        dict incr stations $name
    }
}
set census [open $report_dir/place_regions.rpt w]
puts $census [format "%-18s %8s %10s %16s" region cells area_um2 station_registers]
foreach name $regions {
    puts $census [format "%-18s %8d %10.1f %16d" $name [dict get $cells $name] [dict get $area $name] [dict get $stations $name]]
}
close $census
puts "place_report: wrote place_regions.rpt"

# Measure how far each slice register sits from its pin
set worst 0
set total 0
set count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(n_wr_data|n_rd_data|s_in_data|s_out_data)\[} [$bterm getName]]} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        # Follow the port buffer to the register
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
            foreach far [[$other getNet] getITerms] {
                if {[$far getInst] ne $inst} { set inst [$far getInst] }
            }
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        set worst [expr {max($worst, $distance)}]
        incr total $distance
        incr count
    }
}
puts [format "place_report: %d slice registers found through their ports, %.1f um from the pin on average, %.1f um at most" \
    $count [expr {$count ? double($total) / $count / $dbu : 0}] [expr {double($worst) / $dbu}]]

# Report port timing at the slow corner
estimate_parasitics -placement
close [open $report_dir/place_timing.rpt w]
foreach {label option ports} {
    "n_wr_data in" -from n_wr_data*
    "n_rd_data out" -to n_rd_data*
    "s_in_data in" -from s_in_data*
    "s_out_data out" -to s_out_data*
} {
    report_checks $option [get_ports $ports] -path_delay max -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 >> $report_dir/place_timing.rpt
    set path [lindex [find_timing_paths $option [get_ports $ports] -path_delay max] 0]
    puts [format "place_report: worst %s slack %.1f ps" $label [get_property $path slack]]
}
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_dir/place_timing.rpt
report_wns -digits 1
report_tns -digits 1
report_wns -digits 1 >> $report_dir/place_timing.rpt
report_tns -digits 1 >> $report_dir/place_timing.rpt

# Report again with scan_en held as in the func sign-off mode
# The flow leaves scan_en free, and its repair_design chain across both strips
# then hides every other path.
set_case_analysis 0 [get_ports scan_en]
puts "place_report: with scan_en at 0"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_dir/place_timing_func.rpt

# Write the placed layout for the picture
write_def $report_dir/3_place.def
