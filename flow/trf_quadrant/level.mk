# Bank quadrant targets

QUADRANT_FLOW = $(ORFS_FLOW) \
	DESIGN_CONFIG=$(CURDIR)/flow/trf_quadrant/config.mk \
	WORK_HOME=$(CURDIR)/build/trf_quadrant

.PHONY: trf_quadrant-synth trf_quadrant-floorplan trf_quadrant-place trf_quadrant-check

# Each stage target calls the one before it, so that two jobs of a parallel
# make never run this level's flow in the same build folder at once.
trf_quadrant-synth:
	$(QUADRANT_FLOW) synth

trf_quadrant-floorplan: trf_quadrant-synth
	$(QUADRANT_FLOW) floorplan

trf_quadrant-place: trf_quadrant-floorplan
	$(QUADRANT_FLOW) place

trf_quadrant-check: trf_quadrant-place
	flow/common/check_floorplan.py flow/trf_quadrant/floorplan_targets.json

.PHONY: trf_quadrant-final
trf_quadrant-final: trf_quadrant-place
	$(QUADRANT_FLOW) finish
