# Coarse rotator power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Fit the M6 straps between the reserved bands
# The bands take the outer sixth of the height at each edge (see bands.tcl),
# so the M6 straps, which the top reaches with via stacks, stay in the middle.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set die_height [expr {[[$block getDieArea] yMax] / 1000.0}]
set band_height [expr {$die_height / 6.0}]
set m6_pitch 5.4
set m6_pair 0.672
set middle [expr {$die_height - 2 * $band_height}]
set m6_count [expr {max(1, int(floor(($middle - $m6_pair) / $m6_pitch)) + 1)}]
set m6_span [expr {($m6_count - 1) * $m6_pitch + $m6_pair}]
set m6_offset [expr {$band_height + ($middle - $m6_span) / 2 - $core_bottom}]
puts "M6 straps: $m6_count pairs from [format %.3f [expr {$m6_offset + $core_bottom}]] um"

# Build the grid
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch $m6_pitch \
    -offset $m6_offset -number_of_straps $m6_count
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
