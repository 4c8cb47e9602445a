# Hand-off view timing against the netlists

VIEWS_HANDOFF ?= build/handoff
VIEWS_OUT ?= build/checks/views
VIEWS_LEVELS ?= trf_quadrant trf_coarse_rotator insula_trf
VIEWS_CORNERS ?= SS FF
VIEWS_SLEWS ?= 0 250 541
VIEWS_CLOCK_SLEWS ?= 0 40
VIEWS_TOLERANCE ?= 2.0
VIEWS_SLEW_TOLERANCE ?= 1.0
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 3600

# Inputs of each level
# A level is read from its own hand-off folder, where {corner} stands for SS
# or FF. The top's hand-off holds the partition netlists it was built on but
# not their parasitics, so those come from the sign-off runs that the
# netlists were copied from. Each partition's SPEF is read into every
# instance of its master. The cell libraries of a corner are the platform's
# (WC_NLDM_LIB_FILES for SS, BC_NLDM_LIB_FILES for FF), which the check reads
# from ORFS with the level's flow configuration.
VIEWS_VIEW_trf_quadrant ?= $(VIEWS_HANDOFF)/trf_quadrant/trf_quadrant_{corner}.lib
VIEWS_NETLIST_trf_quadrant ?= $(VIEWS_HANDOFF)/trf_quadrant/trf_quadrant.v
VIEWS_SPEF_trf_quadrant ?= $(VIEWS_HANDOFF)/trf_quadrant/trf_quadrant_{corner}.spef
VIEWS_SDC_trf_quadrant ?= flow/trf_quadrant/trf_quadrant.sdc

VIEWS_VIEW_trf_coarse_rotator ?= $(VIEWS_HANDOFF)/trf_coarse_rotator/trf_coarse_rotator_{corner}.lib
VIEWS_NETLIST_trf_coarse_rotator ?= $(VIEWS_HANDOFF)/trf_coarse_rotator/trf_coarse_rotator.v
VIEWS_SPEF_trf_coarse_rotator ?= $(VIEWS_HANDOFF)/trf_coarse_rotator/trf_coarse_rotator_{corner}.spef
VIEWS_SDC_trf_coarse_rotator ?= flow/trf_coarse_rotator/constraints.sdc

VIEWS_VIEW_insula_trf ?= $(VIEWS_HANDOFF)/insula_trf/insula_trf_{corner}.lib
VIEWS_NETLIST_insula_trf ?= $(VIEWS_HANDOFF)/insula_trf/insula_trf.v
VIEWS_SPEF_insula_trf ?= $(VIEWS_HANDOFF)/insula_trf/insula_trf_{corner}.spef
VIEWS_SDC_insula_trf ?= flow/insula_trf/constraints.sdc

VIEWS_TOP_PARTITIONS ?= trf_quadrant trf_coarse_rotator
VIEWS_TOP_NETLIST_trf_quadrant ?= $(VIEWS_HANDOFF)/insula_trf/partitions/trf_quadrant.v
VIEWS_TOP_SPEF_trf_quadrant ?= $(or $(HANDOFF_TOP_SIGNOFF_trf_quadrant),build/signoff/trf_quadrant)/parasitics/{corner}.spef
VIEWS_TOP_NETLIST_trf_coarse_rotator ?= $(VIEWS_HANDOFF)/insula_trf/partitions/trf_coarse_rotator.v
VIEWS_TOP_SPEF_trf_coarse_rotator ?= $(or $(HANDOFF_TOP_SIGNOFF_trf_coarse_rotator),build/signoff/trf_coarse_rotator)/parasitics/{corner}.spef

views_corner = $(subst {corner},$(2),$(1))
views_partitions = $(if $(filter insula_trf,$(1)),$(foreach part,$(VIEWS_TOP_PARTITIONS), \
	--partition $(part):$(VIEWS_TOP_NETLIST_$(part)):$(call views_corner,$(VIEWS_TOP_SPEF_$(part)),$(2))))
views_arguments = --level $(1) --corner $(2) \
	--view $(call views_corner,$(VIEWS_VIEW_$(1)),$(2)) \
	--netlist $(VIEWS_NETLIST_$(1)) \
	--spef $(call views_corner,$(VIEWS_SPEF_$(1)),$(2)) \
	--sdc $(VIEWS_SDC_$(1)) $(call views_partitions,$(1),$(2)) \
	--slews $(VIEWS_SLEWS) --clock-slews $(VIEWS_CLOCK_SLEWS) \
	--tolerance $(VIEWS_TOLERANCE) --slew-tolerance $(VIEWS_SLEW_TOLERANCE) \
	--threads $(VIEWS_THREADS) --timeout $(VIEWS_TIMEOUT) --out $(VIEWS_OUT)/$(1)_$(2)

.PHONY: check-views check-views-test

# Every level at every corner, one pair of sta sessions each
# A failing level does not stop the others, and the target fails at the end.
check-views:
	@status=0; \
	$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS), \
		$(PYTHON) checks/views/view_timing.py $(call views_arguments,$(level),$(corner)) || status=1;)) \
	exit $$status

check-views-test:
	$(PYTHON) -m unittest tests/test_view_checks.py
