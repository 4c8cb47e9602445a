# Insula-TRF power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Top logic grid
# Rails and M5/M6 straps serve the station strips and the channels. The
# partitions' obstructions stop them at each partition edge.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Global mesh on M8 and M9
# Each rail has a bump every 50 um, so the straps of each rail are 25 um
# apart in both directions and every second crossing carries a bump.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.6} -pitch {25.0} -offset {3.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.6} -pitch {25.0} -offset {3.0}

# Connect the layers
# V6 cuts need 78 nm and V8 cuts 114 nm, wider than pdngen's default arrays.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the partitions
# Each partition exposes its M6 straps as supply pins. Via stacks drop from
# the M9 straps wherever they cross a strap of the same net.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro \
    -cells {trf_quadrant trf_coarse_rotator} -grid_over_boundary
add_pdn_connect -grid {partitions} -layers {M6 M9} -cut_pitch {0.078 0.078}
