# Top timing repair after the clock tree

# Budget the ports against the built tree
# The flow's SDC copy has the ideal-clock delays, so the constraints are read
# again once the tree exists and at_mean_arrival can find its reference pin.
set ::clock_tree_built 1
source [file join [file dirname [info script]] balance_logic_clock.tcl]
source $::env(TOP_SDC)

repair_timing_helper
detailed_placement
