# Extraction of a routed database in a session of its own

# Extract a routed database in a new session and leave the SPEF's path in
# $spef for this session to read
# Extraction in the final report's own session changed the wires that the
# final database and DEF then held (12,162 router markers in sign-off, run
# quadrant 9a), so a separate session writes the SPEF that this one reads.
# The caller may set eco_extract_design and eco_extract_sdc (the database,
# by default 6_1_fill.odb) and eco_extract_spef (the SPEF's path).
foreach {name value} [list design 6_1_fill.odb sdc 6_1_fill.sdc \
                          spef $::env(RESULTS_DIR)/6_eco.spef] {
    if {![info exists eco_extract_$name]} { set eco_extract_$name $value }
}
set spef $eco_extract_spef
set script $::env(OBJECTS_DIR)/eco_extract.tcl
set channel [open $script w]
puts $channel "source \$::env(SCRIPTS_DIR)/load.tcl"
puts $channel "load_design $eco_extract_design $eco_extract_sdc"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file \$::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr
