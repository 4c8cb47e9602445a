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

# Give the control inputs real buffers
# buffer_ports takes the smallest buffer, HB1xp67, a delay cell of about 37 ps
# at SS, and the setup repair kept it on s_in_tile in front of the south shape
# registers (run top 38). The data inputs keep it, since their hold needs the
# delay.
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^[ns]_} $name] || [regexp {_data\[} $name]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^HB[0-9]xp67(_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} continue
        set buffer [[ord::get_db] findMaster BUFx2$suffix]
        if {$buffer eq "NULL"} { error "release_port_registers: no BUFx2$suffix" }
        [$iterm getInst] swapMaster $buffer
        incr swapped
    }
}
puts "release_port_registers: $swapped control input buffers swapped to BUFx2"

# Stitch the top logic's four chains now that every flop has a place
source $::env(SCAN_STITCH_TCL)
