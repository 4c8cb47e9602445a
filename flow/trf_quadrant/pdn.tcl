# Quadrant power grid and reserved M6 bands

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Reserve a third of the M6 tracks for the top
# Three bands, each a ninth of the core height, start at the bottom of each third.
# The lowest band lies along the south edge, where the top spreads the groups
# toward the rotator. Band edges fall on M6 tracks. The grid keeps its M6 straps out
# of these obstructions, so the bands hold no supply wiring either.
set m6 [$tech findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set core_bottom [$core yMin]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
foreach third {0 1 2} {
  set bottom [expr {$core_bottom + $third * $core_height / 3}]
  set top [expr {$bottom + $core_height / 9}]
  set low {}
  set high {}
  foreach y $m6_tracks {
    if {$y >= $bottom && $low eq ""} {
      set low $y
    }
    if {$y <= $top} {
      set high $y
    }
  }
  set band_bottom [expr {$low - $pitch / 2}]
  set band_top [expr {$high + $pitch / 2}]
  odb::dbObstruction_create $block $m6 [$core xMin] $band_bottom [$core xMax] $band_top
  puts [format "pdn: reserved M6 band %d from y %.3f to %.3f um, %d tracks" $third \
    [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] \
    [expr {($high - $low) / $pitch + 1}]]
}

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M6 straps are the supply pins that the top reaches from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps alone feed the rows under the lowest reserved M6 band. At a
# 5.4 um pitch the bottom row dropped 1.29% against the partition's 1%
# (run quadrant 5), so they stand twice as dense.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank macros
# The macro supply pins run across it on M4, under the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
