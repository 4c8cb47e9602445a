# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform models clock wires at 51 ohm/um. The tree is routed on M4 and up,
# so take M5 values to avoid an insertion delay estimate far above the routed one.
set_wire_rc -clock -layer M5
