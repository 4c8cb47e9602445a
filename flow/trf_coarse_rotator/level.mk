# Coarse rotator targets

ROTATOR_CORES ?= 6
ROTATOR_FLOW = $(ORFS_FLOW) \
	NUM_CORES=$(ROTATOR_CORES) \
	DESIGN_CONFIG=$(CURDIR)/flow/trf_coarse_rotator/config.mk \
	WORK_HOME=$(CURDIR)/build/trf_coarse_rotator

.PHONY: trf_coarse_rotator-synth trf_coarse_rotator-floorplan trf_coarse_rotator-place
.PHONY: trf_coarse_rotator-report

# Each stage target calls the one before it, so that two jobs of a parallel
# make never run this level's flow in the same build folder at once.
trf_coarse_rotator-synth:
	$(ROTATOR_FLOW) synth

trf_coarse_rotator-floorplan: trf_coarse_rotator-synth
	$(ROTATOR_FLOW) floorplan

trf_coarse_rotator-place: trf_coarse_rotator-floorplan
	$(ROTATOR_FLOW) place

ROTATOR_REPORTS = build/trf_coarse_rotator/reports/asap7/trf_coarse_rotator/base
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a \
	asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a,--lef $(ASAP7_LEF)/$(lef).lef)

# Placed timing, utilisation and picture
trf_coarse_rotator-report: trf_coarse_rotator-place
	$(ROTATOR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/trf_coarse_rotator/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	$(PYTHON_EXE) flow/common/layout_picture.py $(ROTATOR_REPORTS)/3_place.def \
		$(ROTATOR_REPORTS)/placed.png $(PICTURE_LEFS) --width 3000
	$(PYTHON_EXE) flow/common/layout_picture.py $(ROTATOR_REPORTS)/3_place.def \
		$(ROTATOR_REPORTS)/placed_centre.png $(PICTURE_LEFS) --width 1600 --centre 40

.PHONY: trf_coarse_rotator-final
trf_coarse_rotator-final: trf_coarse_rotator-place
	$(ROTATOR_FLOW) finish
