# Port register release

# Free the port registers for legalisation
# port_registers.tcl holds them FIRM through global placement, which would
# otherwise spread them like any other cell. From here on they are PLACED, so
# repair, detailed placement and the clock tree may move them where needed.
# The control packs of control_packs.tcl are released with them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![regexp {^((north|south)_cone|slot_cone)_[0-9]+$} [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    incr released
}
puts "release_port_registers: $released port registers and control pack cells set PLACED"

# Stitch the top logic's four chains now that every flop has a place
source $::env(SCAN_STITCH_TCL)
