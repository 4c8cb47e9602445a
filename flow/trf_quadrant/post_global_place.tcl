# Quadrant steps after global placement

# Hold the link and group input buffers at their pins
# The placer pulls each port buffer towards its loads, and a horizontal link
# input's loads are spread over the banks, so its buffer stood 40 to 65 um
# from the east edge (run quadrant 10). The pin then carried up to 23 fF of
# the quadrant's own wire (166 link inputs over 5 fF, 101 vertical link and
# 40 group inputs too), the top buffered 1,024 of the 1,792 link nets against
# slew, and with no rows in the centre channel those buffers went to the
# station strips and the rotator channels. The detours overflowed at the
# quadrants' edges beside the centre channel and left the top's router
# markers and shorts at the link pins. Each such buffer is therefore moved to
# its pin here. Legalisation places it in the nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(hlink_in|vlink_in|wr_group)\[} [$bterm getName]]} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "post_global_place: [$bterm getName] drives [llength $loads] pins, expected its port buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "post_global_place: [$bterm getName] drives [$buffer getName] ([[$buffer getMaster] getName]), not a port buffer"
  }

  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "post_global_place: moved $moved link and group input buffers to their pins"
if {!$moved} {
  error "post_global_place: found no link or group input buffers"
}

source $::env(SCAN_STITCH_TCL)
