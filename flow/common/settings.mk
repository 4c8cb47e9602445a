# Shared ASAP7 flow settings

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Sign-off also times the typical corner, so partition views include it.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Macros
# The fakeregfile macros ship without a layout, so the GDS merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Parasitics
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl

# Floorplan
export POST_FLOORPLAN_TCL ?= $(COMMON_DIR)/scan_swap.tcl

# Placement
# Scan chains are stitched by location once the flops have their global placement.
export SCAN_CHAINS = 4
export SCAN_STITCH_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL ?= $(SCAN_STITCH_TCL)
export POST_DETAIL_PLACE_TCL ?= $(COMMON_DIR)/connect_supplies.tcl

# Repair
# Long placement-buffer nets of about 90 loads came out of detailed routing
# 15 to 20% slower in slew than the global-route estimate that the repairs
# judged (0.39 ns against the 0.32 ns limit in run quadrant 5, 0.365 ns in
# run rotator 7), so every slew repair aims 20% below the limit.
export SLEW_MARGIN ?= 20

# Reports
export SKIP_REPORT_METRICS = 1
