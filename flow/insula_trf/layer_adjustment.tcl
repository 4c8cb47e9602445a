# Top global route layer adjustments

# Keep fewer M6 tracks in reserve and none on M7
# The top's M6 and M7 carry long straight wires over the partitions and along
# the channels, with few pins, so 15% of the M6 tracks stay in reserve against
# the kit's 25%. The group wires' crossing at the centre line overflowed by
# 3,690 with 25% and by 2,434 with 15% in three-round probes on run top 10.
# M7 keeps no reserve. It is the only vertical layer over the quadrant rows,
# and with 15% the router left seven of a gcell's nine tracks there, so about
# 290 north slices ran up the centre channel instead. Their M6 jogs spilled
# from the quadrants' first band into the closed rows, where run top 13's
# detailed route left its shorts.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0
