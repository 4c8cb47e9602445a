# Hand-off timing views

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set action $::env(HANDOFF_ACTION)
if {$action ni {liberty sdc}} {
    error "handoff_timing: unknown action $action"
}

# Load one corner only
# With several corners in one session every view gets the slow clock-to-output.
set spef $::env(HANDOFF_SPEF)
if {![file exists $spef]} { error "handoff_timing: no SPEF at $spef" }
set flat [info exists ::env(HANDOFF_NETLISTS)]
if {$flat} {
    set libraries $::env(HANDOFF_LIBERTY)
} else {
    source $::env(PLATFORM_TCL)
    set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
    if {![dict exists $corner_libs $corner]} {
        error "handoff_timing: unknown corner $corner"
    }
    set libraries $::env([dict get $corner_libs $corner])

    # Add the partition views of this corner at the top, the macros elsewhere
    # The top's ADDITIONAL_LIBS holds the slow views only. The top also reads
    # the bank macro's view, so that its constraints keep the macro derate,
    # which a flat run of the written SDC needs.
    if {[info exists ::env(HANDOFF_VIEWS)]} {
        set view_corner [dict get {SS slow TT typical FF fast} $corner]
        foreach view $::env(HANDOFF_VIEWS) { lappend libraries ${view}_$view_corner.lib }
        lappend libraries {*}$::env(HANDOFF_MACRO_LIBS)
    } elseif {[info exists ::env(ADDITIONAL_LIBS)]} {
        lappend libraries {*}$::env(ADDITIONAL_LIBS)
    }
}
foreach library $libraries {
    if {![file exists $library]} { error "handoff_timing: no Liberty file $library" }
    read_liberty $library
}

if {$flat} {
    # Read the assembled netlist and every level's extracted wires
    # The top's Liberty view is measured flat, in sta, because its partition
    # views model neither the clock edge nor the wires inside a partition pin:
    # through them the top's view of run top 41 was 3.7 ps kinder than the
    # assembled netlist on scan_in setup.
    foreach netlist $::env(HANDOFF_NETLISTS) {
        if {![file exists $netlist]} { error "handoff_timing: no netlist $netlist" }
        read_verilog $netlist
    }
    link_design $level
    read_spef $spef
    foreach {master partition_spef} $::env(HANDOFF_PARTITION_SPEFS) {
        if {![file exists $partition_spef]} { error "handoff_timing: no SPEF at $partition_spef" }
        set instances [get_cells -quiet -filter "ref_name == $master" *]
        if {![llength $instances]} { error "handoff_timing: no instance of $master in $level" }
        foreach instance $instances {
            read_spef -path [get_full_name $instance] $partition_spef
        }
        puts "handoff_timing: [llength $instances] instances of $master with [file tail $partition_spef]"
    }
} else {
    # Read sign-off's copy of the database and its extracted wires
    # Sign-off renames escaped instance names on export, and its SPEF uses
    # those names.
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        error "handoff_timing: the database holds [$block getName], not $level"
    }
    read_spef $spef
}
puts "handoff_timing: $level at $corner with [file tail $spef]"

# Check that every driver with loads has parasitics
# The tree builder's dummy loads (clkload*) drive nothing and have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
    error "handoff_timing: no parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend loaded $name }
}
puts "handoff_timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
    error "handoff_timing: drivers with loads but no parasitics: [lrange $loaded 0 9]"
}

if {$action eq "liberty"} {
    # Read the flow's constraints without port drivers
    # A driver on clk would be counted into every arc. The top's constraints
    # have no switch for it, so the command does nothing while they are read.
    # scan_en stays free, as in the partition views, so both functional and
    # shift arcs are written.
    set ::env(TIMING_MODEL_SDC) 1
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $::env(HANDOFF_SDC)
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell

    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set check_file [file rootname $::env(HANDOFF_OUT)].check.sdc
    write_sdc -no_timestamp $check_file
    set check [open $check_file r]
    set drivers [regexp -all -line {^set_driving_cell} [read $check]]
    close $check
    file delete $check_file
    if {$drivers} {
        error "handoff_timing: $drivers port drivers left in the constraints"
    }

    sta::set_analysis_type_cmd on_chip_variation

    # Measure, write and correct as in the partition views that the top uses
    source [file join [file dirname [file normalize [info script]]] timing_view.tcl]
    timing_view::measure [expr {$corner eq "FF"}]
    write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)
    timing_view::correct $::env(HANDOFF_OUT)
} else {
    # Read the sign-off constraints of one mode after the tree
    # Port delays then take the register nearest the mean arrival at this
    # corner as their reference pin.
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $::env(HANDOFF_OUT)
}
puts "handoff_timing: wrote $::env(HANDOFF_OUT)"
