# Bank quadrant flow configuration

QUADRANT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(QUADRANT_DIR)/../..)

include $(PROJECT_DIR)/flow/common/settings.mk

export PLATFORM = asap7
export DESIGN_NAME = trf_quadrant
export DESIGN_NICKNAME = trf_quadrant

# Sources
# The macro is a black box from its Liberty view, so its behavioural model stays out.
QUADRANT_UNITS = trf_quadrant trf_bank trf_pending_write_buffer trf_read_fine_rotator \
	trf_write_fine_rotator trf_link_select trf_sram_128x64 trf_clock_gate
export VERILOG_FILES = $(foreach unit,$(QUADRANT_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(QUADRANT_DIR)/trf_quadrant.sdc

# The SDC holds both mode clocks, so name the functional period for ABC.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan
export DIE_AREA = 0 0 110.16 87.48
export CORE_AREA = 0.54 0.54 109.62 86.94
export FOOTPRINT_TCL = $(QUADRANT_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(QUADRANT_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(QUADRANT_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Global routes of the first placements had no overflow (M3, the busiest layer, at 44%),
# while the placer's congestion estimate never met its target and took 17 rounds.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# The link and group input buffers are moved to their pins before the scan chains are stitched.
export POST_GLOBAL_PLACE_TCL = $(QUADRANT_DIR)/post_global_place.tcl

# Clock tree
# The banks' clock pins leave the tree builder and return on an early branch,
# 40 ps ahead of the registers, which gives the macro inputs most of their hold.
export PRE_CTS_TCL = $(QUADRANT_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(QUADRANT_DIR)/post_cts.tcl
export QUADRANT_SDC = $(QUADRANT_DIR)/trf_quadrant.sdc
export BANK_CLOCK_EARLY = 40
export BANK_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# Repair after global routing
# The link-input paths ended at +1.5 ps in the flow and at -26.6 ps in
# sign-off after detailed routing (run quadrant 5), so setup repair keeps a margin.
export SETUP_SLACK_MARGIN = 30

# Final report
# eco_setup.tcl swaps cell flavours on the paths that miss setup on the
# extracted wires before the final database is written.
export PRE_FINAL_REPORT_TCL = $(QUADRANT_DIR)/eco_setup.tcl
