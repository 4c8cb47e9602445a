# Top timing after one repair on the placed database

# Load the slow corner and the placed top
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)

# Time the functional mode
# The flow leaves scan_en free, and its unbuffered tree would hide every other path.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts "placed_timing: before repair"
report_wns -digits 1
report_tns -digits 1

# Repair setup as the flow will after the clock tree
repair_timing -setup -skip_pin_swap -sequence "unbuffer,sizeup,swap,buffer"
estimate_parasitics -placement
puts "placed_timing: after one repair"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
