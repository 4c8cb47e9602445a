# Static drop at 2 mW per macro

set level $::env(IR_LEVEL)
set sources_dir $::env(IR_SOURCES)
set out_dir $::env(IR_OUT)
set corner $::env(IR_CORNER)
set supply $::env(IR_SUPPLY)
set macro_mw $::env(IR_MACRO_MW)
set saif $::env(IR_SAIF)
set saif_scope $::env(IR_SAIF_SCOPE)
set script_dir [file dirname [file normalize [info script]]]
file mkdir $out_dir
puts "ir: level $level, database $::env(IR_ODB)"

# Load standard cells only
# The override of set_pdnsim_inst_power adds to the Liberty power of an
# instance instead of replacing it, so the macros stay without a Liberty view
# until the grid is solved.
source $::env(PLATFORM_TCL)
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
    error "ir: unknown corner $corner"
}
foreach library $::env([dict get $corner_libs $corner]) {
    read_liberty $library
}
puts "ir: corner $corner at $supply V"

read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

# Connect the cells that repair and the clock tree added
# The flow connects them only in its final step, so a routed database
# still has them off the grid.
global_connect

# Set layer resistance
source $::env(LAYER_PARASITICS_FILE)
source $script_dir/../../flow/insula_trf/final_report_rc.tcl
set block [ord::get_db_block]

# Hold the functional mode
set_case_analysis 0 [get_ports scan_en]

# Read or estimate parasitics
if {$::env(IR_SPEF) ne "" && [file exists $::env(IR_SPEF)]} {
    read_spef $::env(IR_SPEF)
    puts "ir: parasitics from $::env(IR_SPEF)"
} else {
    estimate_parasitics -placement
    puts "ir: parasitics estimated from placement"
}

# Annotate the workload's activity
# A pin that the simulation left out would fall back to the default toggle
# rate, so the share of annotated pins is reported for the judging step.
if {![file exists $saif]} {
    error "ir: no activity file at $saif"
}
read_saif -scope $saif_scope $saif
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+([0-9]+)} $annotation match annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation match unannotated]} {
    error "ir: no activity annotation report: $annotation"
}
puts "ir: activity from $saif, $annotated of [expr {$annotated + $unannotated}] pins annotated"

# Sum standard-cell power
report_power
set cell_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
puts [format "ir: standard cells %.3f mW at the workload's activity" $cell_mw]

# Set macro and partition power
set macros 0
set partition_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
        incr macros
    } elseif {$master in {trf_quadrant trf_coarse_rotator}} {
        set summary [open $out_dir/$master.power]
        set power_mw [lindex [split [string trim [read $summary]]] end]
        close $summary
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
        set partition_mw [expr {$partition_mw + $power_mw}]
        puts [format "ir: %s (%s) draws %.3f mW" [$inst getName] $master $power_mw]
    }
}
set level_mw [expr {$cell_mw + $macros * $macro_mw + $partition_mw}]
puts [format "ir: %d macros at %.3f mW, level total %.3f mW" $macros $macro_mw $level_mw]
set summary [open $out_dir/$level.power w]
puts $summary [format "total_mw %.6f" $level_mw]
close $summary

# Draw each partition's current at its via stack landings
# The solver ties a macro's pin shapes to one node at the centre of each
# shape, so a partition would draw its whole current from the middle of its
# M6 pins and the top would count the M6 run to the stacks as well. The
# partition's own solve covers everything below the landings, so its pins are
# cut down here to the footprint of each stack that lands on them.
proc master_rect {inst box} {
    set bbox [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox xMax] - $x0}]] x0 x1
    } else {
        lassign [list [expr {$x0 - [$bbox xMin]}] [expr {$x1 - [$bbox xMin]}]] x0 x1
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$bbox yMax] - $y1}] [expr {[$bbox yMax] - $y0}]] y0 y1
    } else {
        lassign [list [expr {$y0 - [$bbox yMin]}] [expr {$y1 - [$bbox yMin]}]] y0 y1
    }
    return [list $x0 $y0 $x1 $y1]
}
set landings [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {trf_quadrant trf_coarse_rotator}} continue
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        error "ir: [$inst getName] stands in [$inst getOrient], which the landing map does not handle"
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M6"} continue
                lassign [master_rect $inst $wire] x0 y0 x1 y1
                foreach mpin [[$master findMTerm $net_name] getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] ne "M6"} continue
                        if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
                        dict lappend landings [list $mpin $box] [list [expr {max($x0, [$box xMin])}] [$box yMin] \
                            [expr {min($x1, [$box xMax])}] [$box yMax]]
                    }
                }
            }
        }
    }
}
set landed 0
dict for {shape footprints} $landings {
    lassign $shape mpin box
    set layer [$box getTechLayer]
    foreach footprint [lsort -unique $footprints] {
        odb::dbBox_create $mpin $layer {*}$footprint
        incr landed
    }
    odb::dbBox_destroy $box
}
if {$landed} {
    puts "ir: partition pins cut to $landed stack landings on [dict size $landings] M6 pin shapes"
}

# Check the frame of the feed points
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "ir: $level has its die origin away from 0 0, so the feed points do not match"
}

# Solve each rail from each set of feed points
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set feeds [lsort [glob -nocomplain $sources_dir/$level.*$net_name.vsrc]]
    if {![llength $feeds]} {
        error "ir: no $net_name feed points for $level in $sources_dir"
    }
    foreach feed $feeds {
        set placement [lindex [split [file tail $feed] .] end-2]
        puts "ir: solve $net_name fed as $placement, voltages in $out_dir/$level.$placement.$net_name.csv"
        # Go on to the other rail when one grid cannot be solved.
        if {[catch {analyze_power_grid -net $net_name -vsrc $feed \
                -error_file $out_dir/$level.$placement.$net_name.errors \
                -voltage_file $out_dir/$level.$placement.$net_name.csv} message]} {
            puts "ir: no solution for $net_name fed as $placement ($message)"
        }
    }
}

# Report the Liberty figure of the macro
# Sign-off powers each macro from its Liberty view. Reading that view here
# would add its power to the override, so a separate OpenSTA session clocks
# one macro on both ports at 1 GHz instead.
if {$macros > 0} {
    set netlist [open $out_dir/macro_power.v w]
    puts $netlist "module macro_power (input clk);"
    puts $netlist "  fakeregfile_128x64 u_macro (.rclk(clk), .wclk(clk));"
    puts $netlist "endmodule"
    close $netlist
    set commands [open $out_dir/macro_power.tcl w]
    foreach library $::env(ADDITIONAL_LIBS) {
        puts $commands "read_liberty $library"
    }
    puts $commands "read_verilog $out_dir/macro_power.v"
    puts $commands "link_design macro_power"
    puts $commands "create_clock -name clk -period 1.0 \[get_ports clk\]"
    puts $commands "puts \"total \[lindex \[sta::instance_power \[sta::find_instance u_macro\] \[sta::cmd_scene\]\] 3\]\""
    close $commands
    set answer [exec sta -no_init -no_splash -exit $out_dir/macro_power.tcl 2>@1]
    if {![regexp {total ([0-9.eE+-]+)} $answer match liberty_watts]} {
        error "ir: no macro power from OpenSTA: $answer"
    }
    puts [format "ir: macro Liberty power %.3f mW at 1 GHz" [expr {$liberty_watts * 1e3}]]
}
puts "ir: done"
