# Partition timing view

# Load one corner only
# With several corners in one session every view gets the slow clock-to-output.
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries { read_liberty $library }
read_db $::env(VIEW_ODB)

# Read the partition constraints without port drivers
set ::env(TIMING_MODEL_SDC) 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
sta::set_analysis_type_cmd on_chip_variation

# Read the extracted wires of a routed partition, or estimate them
# A routed partition's arcs carry its own clock tree. A placed one has no tree
# yet, so its clock is ideal there.
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
  puts "timing_model: extracted wires from $::env(VIEW_SPEF)"
} else {
  estimate_parasitics -placement
  if {[llength [get_cells -quiet clkbuf*]]} {
    set_propagated_clock [all_clocks]
    puts "timing_model: wires estimated from placement, clock tree propagated"
  } else {
    puts "timing_model: wires estimated from placement, clock ideal"
  }
}
set_clock_latency -source 0 [all_clocks]

# Measure the checks and arcs
source [file join [file dirname [file normalize [info script]]] .. common timing_view.tcl]
timing_view::measure [expr {$corner eq "fast"}]

# Write the pins and their loads, then the measured tables
set view $::env(VIEW_LIB)
write_timing_model -library_name [[ord::get_db_block] getName]_$corner \
    -cell_name [[ord::get_db_block] getName] $view
puts "timing_model: wrote $view"
timing_view::correct $view
