# Shared ORFS invocation

FLOW_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN for the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: floorplan-check-test

floorplan-check-test:
	flow/common/tests/test_check_floorplan.py
