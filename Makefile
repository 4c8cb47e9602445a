# Insula-TRF build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_CORES_TOP ?= $(SIGNOFF_CORES)

export FLOW_HOME

QUADRANT_RESULTS = build/trf_quadrant/results/asap7/trf_quadrant/base
ROTATOR_RESULTS = build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base

.PHONY: test unit model bench mutants early-quadrant early-rotator early-top ci-flow

# Continuous integration
test: unit bench mutants ci-flow

# Reference model checks
unit:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# Testbench and coverage on the RTL at every level
bench:
	$(SIGNOFF) run signoff/insula_trf.toml --only lock,design,bench,coverage --out build/signoff/ci.insula_trf.bench -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/trf_quadrant.toml --only lock,design,bench,coverage --out build/signoff/ci.trf_quadrant.bench -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/trf_coarse_rotator.toml --only lock,design,bench,coverage --out build/signoff/ci.trf_coarse_rotator.bench -j $(SIGNOFF_CORES)

# Mutants of the whole RTL through the top bench
mutants:
	$(SIGNOFF) run signoff/insula_trf.toml --only mutants --out build/signoff/ci.insula_trf.mutants -j $(SIGNOFF_CORES)

# Flow through placement of the quadrant, its floorplan check and early sign-off
ci-flow: early-quadrant early-rotator early-top

early-quadrant: trf_quadrant-place
	$(PYTHON_EXE) flow/common/check_floorplan.py flow/trf_quadrant/floorplan_targets.json
	$(PYTHON_EXE) flow/common/vt_share.py $(QUADRANT_RESULTS)/3_place.odb
	$(PYTHON) flow/common/tests/test_check_floorplan.py
	$(SIGNOFF) run signoff/trf_quadrant.toml --early $(QUADRANT_RESULTS)/3_place.odb --out build/signoff/ci.trf_quadrant.early -j $(SIGNOFF_CORES)

early-rotator: trf_coarse_rotator-synth
	$(SIGNOFF) run signoff/trf_coarse_rotator.toml --early $(ROTATOR_RESULTS)/1_2_yosys.v --out build/signoff/ci.trf_coarse_rotator.early -j $(SIGNOFF_CORES)

# The top synthesises against views of the placed quadrant and the rotator's floorplan
early-top: trf_quadrant-place trf_coarse_rotator-floorplan
	$(MAKE) insula_trf-synth QUADRANT_VIEW_ODB=$(QUADRANT_RESULTS)/3_place.odb \
		ROTATOR_VIEW_ODB=$(ROTATOR_RESULTS)/2_floorplan.odb
	$(SIGNOFF) run signoff/insula_trf.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci.insula_trf.early -j $(SIGNOFF_CORES)

# Murphi models of the pipelines, outside CI
model:
	bash model/run_murphi.sh

-include flow/*/level.mk
-include flow/common/handoff.mk
-include checks/*.mk

# Full build and sign-off of every level, outside CI
# Each level is rebuilt to GDS and judged whole. With -k a failing level does
# not stop the others, and the target still fails at the end.
.PHONY: signoff signoff-levels signoff-trf_quadrant signoff-trf_coarse_rotator signoff-insula_trf

# The checks read every level's final database, so they start once all levels
# have ended. With make -j2 the partitions build side by side.
signoff:
	@$(MAKE) -k signoff-levels; levels=$$?; \
	$(MAKE) -k checks; checks=$$?; \
	echo "signoff: levels exit $$levels, checks exit $$checks"; \
	test $$levels -eq 0 -a $$checks -eq 0

# The project's own checks on the final databases and netlists
checks: check-flat-timing check-scan-inputs check-physical

signoff-levels: signoff-trf_quadrant signoff-trf_coarse_rotator signoff-insula_trf

signoff-trf_quadrant: trf_quadrant-final
	$(SIGNOFF) run signoff/trf_quadrant.toml --out build/signoff/trf_quadrant -j $(SIGNOFF_CORES)

signoff-trf_coarse_rotator: trf_coarse_rotator-final
	$(SIGNOFF) run signoff/trf_coarse_rotator.toml --out build/signoff/trf_coarse_rotator -j $(SIGNOFF_CORES)

# The top's views come from both partitions' final databases.
signoff-insula_trf: trf_quadrant-final trf_coarse_rotator-final
	$(MAKE) insula_trf-final
	$(SIGNOFF) run signoff/insula_trf.toml --out build/signoff/insula_trf -j $(SIGNOFF_CORES_TOP)

# Top setup slack at placement, before and after one repair_timing pass
.PHONY: insula_trf-placed-timing
insula_trf-placed-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/insula_trf/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing
