# Insula-TRF top targets

TOP_CORES ?= 6
TOP_FLOW = $(ORFS_FLOW) \
	NUM_CORES=$(TOP_CORES) \
	DESIGN_CONFIG=$(CURDIR)/flow/insula_trf/config.mk \
	WORK_HOME=$(CURDIR)/build/insula_trf
TOP_RESULTS = build/insula_trf/results/asap7/insula_trf/base
TOP_VIEWS = build/insula_trf/views

# Partition views
# Each view comes from the partition's routed database and its extracted
# wires by default. Set QUADRANT_VIEW_ODB or ROTATOR_VIEW_ODB to start the top
# from an earlier one, whose wires are then estimated.
QUADRANT_VIEW_ODB ?= build/trf_quadrant/results/asap7/trf_quadrant/base/6_final.odb
ROTATOR_VIEW_ODB ?= build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final.odb

define PARTITION_VIEWS
$(TOP_VIEWS)/$(1).lef: $(2)
	@mkdir -p $(TOP_VIEWS)
	$(ORFS_FLOW) NUM_CORES=1 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(CURDIR)/$(TOP_VIEWS)/work_$(1) run \
		RUN_SCRIPT=$(CURDIR)/flow/insula_trf/abstract_lef.tcl RUN_LOG_NAME_STEM=abstract \
		VIEW_ODB=$(CURDIR)/$(2) VIEW_LEF=$(CURDIR)/$$@ \
		VIEW_BLOCKAGE=$(CURDIR)/$(TOP_VIEWS)/$(1)_m6_blockage.txt

$(TOP_VIEWS)/$(1)_%.lib: $(2)
	@mkdir -p $(TOP_VIEWS)
	$(ORFS_FLOW) NUM_CORES=1 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(CURDIR)/$(TOP_VIEWS)/work_$(1) run \
		RUN_SCRIPT=$(CURDIR)/flow/insula_trf/timing_model.tcl RUN_LOG_NAME_STEM=timing_$$* \
		VIEW_ODB=$(CURDIR)/$(2) VIEW_CORNER=$$* VIEW_LIB=$(CURDIR)/$$@ \
		VIEW_SDC=$(3) VIEW_SPEF=$(CURDIR)/$(dir $(2))6_final.spef
endef

$(eval $(call PARTITION_VIEWS,trf_quadrant,$(QUADRANT_VIEW_ODB),$(CURDIR)/flow/trf_quadrant/trf_quadrant.sdc))
$(eval $(call PARTITION_VIEWS,trf_coarse_rotator,$(ROTATOR_VIEW_ODB),$(CURDIR)/flow/trf_coarse_rotator/constraints.sdc))

TOP_VIEW_FILES = $(foreach part,trf_quadrant trf_coarse_rotator,\
	$(TOP_VIEWS)/$(part).lef $(TOP_VIEWS)/$(part)_slow.lib $(TOP_VIEWS)/$(part)_fast.lib \
	$(TOP_VIEWS)/$(part)_typical.lib)

.PHONY: insula_trf-views insula_trf-synth insula_trf-floorplan insula_trf-place insula_trf-place-report insula_trf-grt

insula_trf-views: $(TOP_VIEW_FILES)

insula_trf-synth: insula_trf-views
	$(TOP_FLOW) synth

insula_trf-floorplan: insula_trf-views
	$(TOP_FLOW) floorplan

insula_trf-place: insula_trf-views
	$(TOP_FLOW) place

TOP_REPORTS = build/insula_trf/reports/asap7/insula_trf/base
TOP_PICTURE_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a \
	asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef) \
	$(foreach part,trf_quadrant trf_coarse_rotator,--lef $(TOP_VIEWS)/$(part).lef)

# Placement report with regions, port timing and picture
insula_trf-place-report: insula_trf-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/insula_trf/place_report.tcl RUN_LOG_NAME_STEM=place_report
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_REPORTS)/3_place.def \
		$(TOP_REPORTS)/placed.png $(TOP_PICTURE_LEFS) --width 1000

# Global route of the placed top, with congestion and M7 reports
insula_trf-grt: insula_trf-place-report
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/insula_trf/global_route.tcl RUN_LOG_NAME_STEM=global_route
	$(PYTHON_EXE) flow/insula_trf/congestion_map.py $(TOP_REPORTS)/congestion_tiles.csv \
		$(TOP_REPORTS)/congestion.png --scale 6

# Quick global route of the clock tree database, one variant a run
PROBE_VARIANT ?= group_buffers
insula_trf-route-probe:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/insula_trf/route_probe.tcl RUN_LOG_NAME_STEM=route_probe_$(PROBE_VARIANT) PROBE_VARIANT=$(PROBE_VARIANT)

.PHONY: insula_trf-final
insula_trf-final: insula_trf-views
	$(TOP_FLOW) finish

.PHONY: insula_trf-cts insula_trf-htree-report
insula_trf-cts: insula_trf-views
	$(TOP_FLOW) cts

# H-tree report, one corner per session
HTREE_STAGE ?= 4_cts
insula_trf-htree-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/insula_trf/htree_report.tcl RUN_LOG_NAME_STEM=htree_$(HTREE_STAGE)_slow HTREE_STAGE=$(HTREE_STAGE) HTREE_CORNER=slow
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/insula_trf/htree_report.tcl RUN_LOG_NAME_STEM=htree_$(HTREE_STAGE)_fast HTREE_STAGE=$(HTREE_STAGE) HTREE_CORNER=fast
