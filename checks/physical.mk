# Physical target checks

PHYSICAL_BUILD = build/checks_physical
PHYSICAL_LEVELS = trf_quadrant trf_coarse_rotator insula_trf

# Databases of each level
# Set PHYSICAL_FINAL_trf_quadrant and the like to check another database.
physical_results = build/$(1)/results/asap7/$(1)/base
PHYSICAL_FINAL_trf_quadrant ?= $(call physical_results,trf_quadrant)/6_final.odb
PHYSICAL_FINAL_trf_coarse_rotator ?= $(call physical_results,trf_coarse_rotator)/6_final.odb
PHYSICAL_FINAL_insula_trf ?= $(call physical_results,insula_trf)/6_final.odb
PHYSICAL_PLACED_trf_quadrant ?= $(call physical_results,trf_quadrant)/3_place.odb
PHYSICAL_PLACED_trf_coarse_rotator ?= $(call physical_results,trf_coarse_rotator)/3_place.odb
physical_logs = build/$(1)/logs/asap7/$(1)/base
PHYSICAL_BUMPS ?= build/insula_trf/reports/asap7/insula_trf/base/power_sources.toml

.PHONY: check-physical check-channels check-hold-buffers check-utilisation check-vt-share
.PHONY: $(foreach level,$(PHYSICAL_LEVELS),check-ir-$(level)) test-physical-checks

# Plain channels
# The north and south port station strips hold logic, so they are no channels.
check-channels:
	$(PYTHON_EXE) checks/physical/channels.py $(PHYSICAL_FINAL_insula_trf) --limit 12.0 \
		--strip north --strip south

# Hold buffer share
# The design holds four quadrants, so the assembled share counts that level four times.
check-hold-buffers:
	$(PYTHON_EXE) checks/physical/hold_buffers.py --max-pct 10.0 \
		--level trf_quadrant $(PHYSICAL_FINAL_trf_quadrant) $(call physical_logs,trf_quadrant) 4 \
		--level trf_coarse_rotator $(PHYSICAL_FINAL_trf_coarse_rotator) $(call physical_logs,trf_coarse_rotator) 1 \
		--level insula_trf $(PHYSICAL_FINAL_insula_trf) $(call physical_logs,insula_trf) 1

# Static drop at SS, 0.63 V, with 2 mW per macro
# Standard cells draw the power of the workload that sign-off simulates,
# annotated from a simulation of each level's final netlist.
PHYSICAL_IR = $(PHYSICAL_BUILD)/ir
PHYSICAL_IR_CORNER = SS
PHYSICAL_IR_SUPPLY = 0.63
physical_ir_log = $(PHYSICAL_BUILD)/ir_$(1)/logs/asap7/$(1)/base/ir_drop.log
physical_ir_saif = $(PHYSICAL_IR)/activity/$(1).saif
PHYSICAL_IR_RUN = $(ORFS_FLOW) run RUN_SCRIPT=$(CURDIR)/checks/physical/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop \
	IR_SOURCES=$(abspath $(PHYSICAL_IR)/sources) IR_OUT=$(abspath $(PHYSICAL_IR)) \
	IR_CORNER=$(PHYSICAL_IR_CORNER) IR_SUPPLY=$(PHYSICAL_IR_SUPPLY) IR_MACRO_MW=2.0 IR_SAIF_SCOPE=ir_activity_harness/tb/dut/gates

# Simulate each level's workload on its final netlist
# The top simulates its partitions as their RTL.
define PHYSICAL_IR_ACTIVITY
$(call physical_ir_saif,$(1)): $(basename $(PHYSICAL_FINAL_$(1))).v designs/$(1).json signoff/$(1).toml \
		$(wildcard tb/$(1)_tb.sv rtl/*.sv sim/*.sv) checks/physical/ir_activity.py
	@mkdir -p $$(@D)
	$(PYTHON) checks/physical/ir_activity.py --design designs/$(1).json --config signoff/$(1).toml \
		--netlist $(basename $(PHYSICAL_FINAL_$(1))).v $(2) \
		--build $(PHYSICAL_BUILD)/activity_$(1) --out $$@ --jobs $(FLOW_CORES) || { rm -f $$@; exit 1; }
endef

$(eval $(call PHYSICAL_IR_ACTIVITY,trf_quadrant))
$(eval $(call PHYSICAL_IR_ACTIVITY,trf_coarse_rotator))
$(eval $(call PHYSICAL_IR_ACTIVITY,insula_trf,--partition-rtl))

$(PHYSICAL_IR)/sources/done: $(PHYSICAL_FINAL_insula_trf) $(PHYSICAL_BUMPS) checks/physical/ir_sources.py \
		checks/physical.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) checks/physical/ir_sources.py $(PHYSICAL_FINAL_insula_trf) $(PHYSICAL_BUMPS) $(@D) --supply $(PHYSICAL_IR_SUPPLY)
	touch $@

# Each level's run, kept only when it finishes
define PHYSICAL_IR_LEVEL
$(call physical_ir_log,$(1)): $(PHYSICAL_FINAL_$(1)) $(PHYSICAL_IR)/sources/done $(call physical_ir_saif,$(1)) \
		checks/physical/ir_drop.tcl checks/physical.mk $(2)
	$(PHYSICAL_IR_RUN) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(abspath $(PHYSICAL_BUILD)/ir_$(1)) IR_LEVEL=$(1) \
		IR_ODB=$(abspath $(PHYSICAL_FINAL_$(1))) \
		IR_SDC=$(abspath $(basename $(PHYSICAL_FINAL_$(1))).sdc) \
		IR_SPEF=$(abspath $(basename $(PHYSICAL_FINAL_$(1))).spef) \
		IR_SAIF=$(abspath $(call physical_ir_saif,$(1))) \
		|| { rm -f $$@; exit 1; }
endef

$(eval $(call PHYSICAL_IR_LEVEL,trf_quadrant))
$(eval $(call PHYSICAL_IR_LEVEL,trf_coarse_rotator))
PHYSICAL_PARTITION_LOGS = $(call physical_ir_log,trf_quadrant) $(call physical_ir_log,trf_coarse_rotator)
$(eval $(call PHYSICAL_IR_LEVEL,insula_trf,$(PHYSICAL_PARTITION_LOGS)))

# A run that stops leaves no log, which the judging step then reports.
define PHYSICAL_IR_CHECK
	$(MAKE) --no-print-directory $(call physical_ir_log,$(1)) || rm -f $(call physical_ir_log,$(1))
endef

check-ir-trf_quadrant:
	$(call PHYSICAL_IR_CHECK,trf_quadrant)
	$(PYTHON) checks/physical/ir_drop.py $(call physical_ir_log,trf_quadrant) \
		$(abspath $(PHYSICAL_FINAL_trf_quadrant)) --limit 1.0 \
		--corner $(PHYSICAL_IR_CORNER) --supply $(PHYSICAL_IR_SUPPLY)

check-ir-trf_coarse_rotator:
	$(call PHYSICAL_IR_CHECK,trf_coarse_rotator)
	$(PYTHON) checks/physical/ir_drop.py $(call physical_ir_log,trf_coarse_rotator) \
		$(abspath $(PHYSICAL_FINAL_trf_coarse_rotator)) --limit 1.0 \
		--corner $(PHYSICAL_IR_CORNER) --supply $(PHYSICAL_IR_SUPPLY)

# The top share and the sum through both levels
check-ir-insula_trf:
	$(call PHYSICAL_IR_CHECK,insula_trf)
	$(PYTHON) checks/physical/ir_drop.py $(call physical_ir_log,insula_trf) \
		$(abspath $(PHYSICAL_FINAL_insula_trf)) --limit 2.0 --sum-limit 3.0 \
		--corner $(PHYSICAL_IR_CORNER) --supply $(PHYSICAL_IR_SUPPLY) \
		--partition $(call physical_ir_log,trf_quadrant) $(abspath $(PHYSICAL_FINAL_trf_quadrant)) \
		--partition $(call physical_ir_log,trf_coarse_rotator) $(abspath $(PHYSICAL_FINAL_trf_coarse_rotator))

# Utilisation and SLVT share
check-utilisation:
	@status=0; \
	$(PYTHON_EXE) checks/physical/utilisation_target.py trf_quadrant $(PHYSICAL_PLACED_trf_quadrant) \
		--target 52.0 || status=1; \
	$(PYTHON_EXE) checks/physical/utilisation_target.py trf_coarse_rotator $(PHYSICAL_PLACED_trf_coarse_rotator) \
		--target 50.0 || status=1; \
	exit $$status

check-vt-share:
	@status=0; \
	for database in $(foreach level,$(PHYSICAL_LEVELS),$(PHYSICAL_FINAL_$(level))); do \
		echo "check-vt-share: $$database"; \
		$(PYTHON_EXE) flow/common/vt_share.py $$database --max-pct 35 || status=1; \
	done; \
	exit $$status

# Every physical check
# Each check runs even when an earlier one fails, and the target fails if any did.
PHYSICAL_CHECKS = check-channels check-hold-buffers check-utilisation check-vt-share \
	$(foreach level,$(PHYSICAL_LEVELS),check-ir-$(level))

check-physical:
	@failed=""; \
	for check in $(PHYSICAL_CHECKS); do \
		echo "check-physical: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-physical: FAIL$$failed"; exit 1; fi; \
	echo "check-physical: PASS"

# Tests of the checks on hand-made inputs
test-physical-checks:
	$(PYTHON) -m unittest -v tests/test_physical_checks.py
