# Insula-TRF top flow configuration

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

include $(PROJECT_DIR)/flow/common/settings.mk

export PLATFORM = asap7
export DESIGN_NAME = insula_trf
export DESIGN_NICKNAME = insula_trf

# Sources
# The partitions are hard macros here, read from their views.
TOP_UNITS = insula_trf trf_reset_pipeline trf_north_station trf_south_station \
	trf_command_arbiter trf_read_return trf_move_out_queue trf_clock_gate
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(TOP_DIR)/constraints.sdc
export TOP_SDC = $(TOP_DIR)/constraints.sdc

# Synthesis target
# The SDC sets its period from the mode, which ORFS cannot read for ABC.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Partition views
export VIEW_DIR = $(PROJECT_DIR)/build/insula_trf/views
PARTITIONS = trf_quadrant trf_coarse_rotator
export ADDITIONAL_LEFS = $(foreach part,$(PARTITIONS),$(VIEW_DIR)/$(part).lef)
export ADDITIONAL_LIBS = $(foreach part,$(PARTITIONS),$(VIEW_DIR)/$(part)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(VIEW_DIR)/$(part)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(VIEW_DIR)/$(part)_fast.lib)

# Outline
# North to south: north station strip, north quadrant row, channel, rotator,
# channel, south quadrant row and south station strip. The rotator spans the
# two quadrants and the centre channel between them. The die is square, so
# the side margins beside the rotator take up the difference between its
# height and the rotator's width, and carry the west pins and the top's
# wiring along the edges. The core stops at the rotator's ends, because the
# grid cannot reach rows in the margins beside the quadrants (PDN-0179). The
# die follows the partition views, so a new partition outline needs no edit
# here. floorplan.tcl checks the result against the placed partitions.
# The south strip holds the move-in register and all four move-out queue
# entries under their pins (2,560 registers against the north's 2,048), so
# ten rows move from the north strip to the south one.
export TOP_NORTH_STRIP = 17.55
export TOP_SOUTH_STRIP = 12.96
export TOP_CHANNEL = 11.88
TOP_OUTLINE := $(shell $(or $(PYTHON_EXE),python3) $(TOP_DIR)/outline.py \
	$(VIEW_DIR)/trf_quadrant.lef $(VIEW_DIR)/trf_coarse_rotator.lef \
	--north $(TOP_NORTH_STRIP) --south $(TOP_SOUTH_STRIP) --channel $(TOP_CHANNEL) 2>/dev/null)
export DIE_AREA = 0 0 $(wordlist 1,2,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 3,6,$(TOP_OUTLINE))

# Floorplan hooks
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# The partitions fill the core width, and the macro placer refuses a fixed
# macro whose halo does not fit in the core, so the placer halo is zero.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export POST_PDN_TCL = $(TOP_DIR)/post_pdn.tcl

# Placement
# Timing-driven global placement stops in the rebuffering of a port buffer
# (RSZ-2008, wire step options empty), so the top places by wire length and
# leaves timing to the repair after placement. Routability-driven placement is
# off as well: its estimate sees only M7 over the partitions, inflates every
# cell round after round and never converges. The global route judges the
# floorplan instead.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Scan chains
# The top logic's registers sit behind seven clock gates or on the free clock,
# interleaved along the strips. scan_stitch.tcl orders them by clock net and
# puts a lockup latch (DLLx1) where a chain changes clock.
export SCAN_LOCKUP_LATCHES = 1

# Port registers
# The slice registers are placed under their pins before global placement
# and held there through it. Soft blockages from floorplan.tcl keep the rest
# of the logic out of the channels.
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/release_port_registers.tcl

# With the port registers fixed, the average free cell is half as large, and
# the placer's own bin grid (512 x 512, under 0.5 um) oscillated and diverged.
# The grid of the first run (256 x 256) converges.
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree and later stages
# clock_tree.tcl builds the H-tree and the strip feeders, and appends the
# free registers' root nets and the nets behind the clock gates to CTS_ARGS
# as -clk_nets. post_cts.tcl balances the top logic's registers before the
# repair. HTREE_LOGIC_INSERTION is the top logic's mean insertion below its
# tap (ps, slow then fast), and HTREE_ROUTED_DELAY each tap's arrival in
# flat timing less its estimate at this stage (ps, slow then fast), both from
# run top 13's final database.
export PRE_CTS_TCL = $(TOP_DIR)/clock_tree.tcl
export HTREE_LOGIC_INSERTION = 268 175
export HTREE_ROUTED_DELAY = quadrant0 32.2 32.9 quadrant1 27.4 29.0 quadrant2 26.0 27.6 \
	quadrant3 30.5 31.4 rotator 6.3 9.4 logic 4.3 7.2

# H-tree balance after global routing
# The first global route can detour an H-tree bar by 100 um or more, and
# detailed routing keeps the detour (the south bar of run top 25 was 297 um
# in the guides and 296 um routed). htree_rebalance.tcl times the taps on
# that route and adds trim stages behind the early taps. On long H-tree wires
# extraction reads more delay than the global route estimate, so the wire
# from each net's driver to a tap buffer counts HTREE_GRT_WIRE_FACTOR times
# (slow then fast), and HTREE_GRT_ALLOWANCE adds each kind of tap's own wire
# in flat timing (ps, slow then fast). The wire factor was fitted to run top
# 25's flat timing. The allowances were fitted again to run top 36, the first
# run with the tree routed before the signal nets, from the untrimmed taps.
# Its two trimmed quadrant taps came out 2.9 ps (slow) and 3.0 ps (fast) later
# in flat timing than the untrimmed ones against the estimate, which
# HTREE_GRT_TRIM_ALLOWANCE adds for each trim stage. With the old allowances
# the balance trimmed both south taps and took the fast spread from 5.1 ps
# to 21.7 ps in flat timing.
export HTREE_GRT_WIRE_FACTOR = 1.5 1.4
export HTREE_GRT_ALLOWANCE = quadrant 5.9 10.7 rotator -6.2 -1.3 logic -9.0 -3.0
export HTREE_GRT_TRIM_ALLOWANCE = 2.9 3.0

# Leaf clusters
# With the tree builder's 50 um cluster diameter, the move-out queue's leaves
# in the south strip reached 65.8 ps of clock slew against 60 ps at sign-off
# (run top 13).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 35 -repair_clock_nets \
	-buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final_report.tcl
# eco_hold.tcl repairs hold on the routed and extracted wires before the fill
# cells, to ECO_HOLD_MARGIN ps, and routes the changed nets again, in up to
# ECO_HOLD_PASSES passes.
export PRE_FILLCELL_TCL = $(TOP_DIR)/eco_hold.tcl
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_PASSES = 3
export HOLD_SLACK_MARGIN = 15
# Extra hold margin on the inputs, against flat timing's reference
# (post_cts.tcl).
export TOP_INPUT_HOLD_MARGIN = 20
# Hold cells that feed scan inputs alone are held to a smaller margin
# (size_hold_cells.tcl).
export SCAN_HOLD_MARGIN = 5

# Slew repair margin
# Run top 13's extracted wires left 22 pins over the 0.32 ns slew limit
# (up to 0.384 ns) after repairs that aimed 20% below it.
export SLEW_MARGIN = 30

# Routing
# pre_global_route.tcl sources group_buffers.tcl, which buffers the group
# nets in the channels (opening M2 and M4 there to the group spreading) and
# takes the double-spacing rule off the clock nets, and it lets every
# incremental route accept congestion. Global routing accepts congestion,
# and detailed routing stops after twenty rounds, which bounds its run time.
# Run top 14 still fell from 433 to 371 markers in its eighth round, and a
# round then took 1.5 to 3 minutes at 8 threads. Whatever is left is
# reported by sign-off and listed.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
# post_grt_repair.tcl repairs after global routing in place of the flow's own
# repair, with a bound on the repair passes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt_repair.tcl
# The kit has no antenna rules and no diode cell, so the stage's antenna
# repair finds nothing; after it, the stage's next wire estimate stopped with
# EST-0005 ("Run global_route before estimating parasitics") in run top 9.
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 10 -verbose
export DETAILED_ROUTE_END_ITERATION = 20

# Partition layouts for the GDS merge
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/trf_quadrant/results/asap7/trf_quadrant/base/6_final.gds \
	$(PROJECT_DIR)/build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final.gds
