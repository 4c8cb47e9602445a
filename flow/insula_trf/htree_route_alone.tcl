# H-tree global route on an empty grid

read_db $::env(HTREE_ROUTE_ODB)

# Route the tree nets alone on M6 and M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
source [file join [file dirname [info script]] layer_adjustment.tcl]
set_nets_to_route $::env(HTREE_ROUTE_NETS)
global_route -allow_congestion -congestion_iterations 10
write_global_route_segments $::env(HTREE_ROUTE_SEGMENTS)
puts "htree_route_alone: routed [llength $::env(HTREE_ROUTE_NETS)] nets"
