# Top hooks before the final report

# Give M8 and M9 their resistance (final_report_rc.tcl)
source [file join [file dirname [info script]] final_report_rc.tcl]

# Swap flavours on the routed wires (eco_flavours.tcl)
source [file join [file dirname [info script]] eco_flavours.tcl]
