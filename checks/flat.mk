# Flat timing across the hierarchy

FLAT_OUT ?= build/checks/flat
FLAT_SDC ?= flow/insula_trf/constraints.sdc
FLAT_CORNERS ?= slow fast typical
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 5400
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_LINKS ?= vertical:vlink_out horizontal:hlink_out

# Sign-off runs
# Point FLAT_SIGNOFF at the folder that holds one sign-off output folder per
# level to time their netlists and extracted parasitics. {corner} in a SPEF
# path stands for slow, fast or typical.
ifdef FLAT_SIGNOFF
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/insula_trf/layout/final.v
FLAT_QUADRANT_NETLIST ?= $(FLAT_SIGNOFF)/trf_quadrant/layout/final.v
FLAT_ROTATOR_NETLIST ?= $(FLAT_SIGNOFF)/trf_coarse_rotator/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/insula_trf/parasitics/{corner}.spef
FLAT_QUADRANT_SPEF ?= $(FLAT_SIGNOFF)/trf_quadrant/parasitics/{corner}.spef
FLAT_ROTATOR_SPEF ?= $(FLAT_SIGNOFF)/trf_coarse_rotator/parasitics/{corner}.spef
endif

# Final results of the flow
FLAT_TOP_RESULTS ?= build/insula_trf/results/asap7/insula_trf/base
FLAT_QUADRANT_RESULTS ?= build/trf_quadrant/results/asap7/trf_quadrant/base
FLAT_ROTATOR_RESULTS ?= build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_QUADRANT_NETLIST ?= $(FLAT_QUADRANT_RESULTS)/6_final.v
FLAT_ROTATOR_NETLIST ?= $(FLAT_ROTATOR_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_QUADRANT_SPEF ?= $(FLAT_QUADRANT_RESULTS)/6_final.spef
FLAT_ROTATOR_SPEF ?= $(FLAT_ROTATOR_RESULTS)/6_final.spef

.PHONY: check-flat-timing check-flat-timing-test

# Setup, hold, partition paths, links, scan and clock arrival, one sta session per corner and mode
check-flat-timing:
	$(PYTHON) checks/flat/flat_timing.py \
		--top-netlist '$(FLAT_TOP_NETLIST)' \
		--quadrant-netlist '$(FLAT_QUADRANT_NETLIST)' \
		--rotator-netlist '$(FLAT_ROTATOR_NETLIST)' \
		--top-spef '$(FLAT_TOP_SPEF)' \
		--quadrant-spef '$(FLAT_QUADRANT_SPEF)' \
		--rotator-spef '$(FLAT_ROTATOR_SPEF)' \
		--sdc $(FLAT_SDC) \
		--corners $(FLAT_CORNERS) \
		--threads $(FLAT_THREADS) \
		--timeout $(FLAT_TIMEOUT) \
		--unannotated-limit $(FLAT_UNANNOTATED_LIMIT) \
		--links $(FLAT_LINKS) \
		--out $(FLAT_OUT)

check-flat-timing-test:
	$(PYTHON) -m unittest tests/test_flat_checks.py

# Scan inputs in the functional mode
SCAN_INPUTS_OUT ?= build/checks/scan_inputs
SCAN_INPUTS_TIMEOUT ?= 3600

.PHONY: check-scan-inputs check-scan-inputs-test

# No scan_in bit reaches a register or an output with scan_en at 0
check-scan-inputs:
	$(PYTHON) checks/flat/scan_inputs.py \
		--top-netlist '$(FLAT_TOP_NETLIST)' \
		--partition '$(FLAT_QUADRANT_NETLIST)' \
		--partition '$(FLAT_ROTATOR_NETLIST)' \
		--build $(SCAN_INPUTS_OUT) \
		--timeout $(SCAN_INPUTS_TIMEOUT)

check-scan-inputs-test:
	$(PYTHON) -m unittest tests/test_scan_input_proof.py
