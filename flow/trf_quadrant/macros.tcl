# Bank macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the bank macros
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "macros: no bank number in [$inst getName]"
  }
  dict set banks $bank $inst
  set macro_master $master
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "macros: expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Pair the banks face to face
# Bank 2p stands mirrored on the west of pair p with its pins facing east, and bank
# 2p+1 on the east with its pins facing west. The bank logic fills the slot between.
# Pairs stand back to back, since their pinless edges need no space.
set slot [expr {round(8.0 / $site_width) * $site_width}]
set pair_pitch [expr {2 * $macro_width + $slot}]

# Align the macros with the M4 tracks
# The macro pin centres sit 12 nm above 48 nm steps from the macro origin, as the M4
# tracks do from the die origin, so an origin on a 48 nm step puts every pin on track.
set m4_pitch 0.048
set macro_bottom [expr {floor(($core_top - $macro_height) / $m4_pitch) * $m4_pitch}]

# Place the pairs along the north edge from the west edge
dict for {bank inst} $banks {
  set pair [expr {$bank / 2}]
  set x [expr {$core_left + $pair * $pair_pitch}]
  set orientation MY
  if {$bank % 2 == 1} {
    set x [expr {$x + $macro_width + $slot}]
    set orientation R0
  }
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d %s at (%.3f, %.3f) %s" $bank [$inst getName] $x $macro_bottom $orientation]
}

set band_end [expr {$core_left + 4 * $pair_pitch}]
puts [format "macros: band from x %.3f to %.3f, slot %.3f um" $core_left $band_end $slot]
