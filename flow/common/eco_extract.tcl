# Extraction of the fill database in a session of its own

# Extract 6_1_fill.odb in a new session and read the SPEF here
# Extraction in the final report's own session changed the wires that the
# final database and DEF then held (12,162 router markers in sign-off, run
# quadrant 9a), so a separate session writes the SPEF that this one reads.
set spef $::env(RESULTS_DIR)/6_eco.spef
set script $::env(OBJECTS_DIR)/eco_extract.tcl
set channel [open $script w]
puts $channel "source \$::env(SCRIPTS_DIR)/load.tcl"
puts $channel "load_design 6_1_fill.odb 6_1_fill.sdc"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file \$::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr
