# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_CORES ?= 2
HANDOFF_STA ?= sta
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_PARTITIONS = trf_quadrant trf_coarse_rotator

# Inputs of each level
# A level is handed off from its final database and the sign-off run that
# judged it. Set HANDOFF_RESULTS_<level> and HANDOFF_SIGNOFF_<level> to hand
# off another build. HANDOFF_RUN_<level> names the run for the manifest and
# has no default, because it cannot be read from the build.
handoff_results = build/$(1)/results/asap7/$(1)/base
HANDOFF_RESULTS_trf_quadrant ?= $(call handoff_results,trf_quadrant)
HANDOFF_RESULTS_trf_coarse_rotator ?= $(call handoff_results,trf_coarse_rotator)
HANDOFF_RESULTS_insula_trf ?= $(call handoff_results,insula_trf)
HANDOFF_SIGNOFF_trf_quadrant ?= build/signoff/trf_quadrant
HANDOFF_SIGNOFF_trf_coarse_rotator ?= build/signoff/trf_coarse_rotator
HANDOFF_SIGNOFF_insula_trf ?= build/signoff/insula_trf
HANDOFF_SDC_trf_quadrant = flow/trf_quadrant/trf_quadrant.sdc
HANDOFF_SDC_trf_coarse_rotator = flow/trf_coarse_rotator/constraints.sdc
HANDOFF_SDC_insula_trf = flow/insula_trf/constraints.sdc

# The partitions that the top was signed off with
# They can be older than the partitions' own hand-off, so each has its own
# sign-off folder and run name.
HANDOFF_TOP_VIEWS ?= build/insula_trf/views
HANDOFF_TOP_SIGNOFF_trf_quadrant ?= $(HANDOFF_SIGNOFF_trf_quadrant)
HANDOFF_TOP_SIGNOFF_trf_coarse_rotator ?= $(HANDOFF_SIGNOFF_trf_coarse_rotator)
HANDOFF_TOP_RUN_trf_quadrant ?= $(HANDOFF_RUN_trf_quadrant)
HANDOFF_TOP_RUN_trf_coarse_rotator ?= $(HANDOFF_RUN_trf_coarse_rotator)
HANDOFF_TOP_VIEW_FILES = $(foreach part,$(HANDOFF_PARTITIONS),$(HANDOFF_TOP_VIEWS)/$(part).lef \
	$(foreach corner,slow typical fast,$(HANDOFF_TOP_VIEWS)/$(part)_$(corner).lib))

# One OpenROAD session in a level's flow setup
# The top reads its partition views from HANDOFF_TOP_VIEWS.
HANDOFF_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
handoff_flow = $(ORFS_FLOW) NUM_CORES=$(HANDOFF_CORES) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_DIR))/work/$(1) \
	$(if $(filter insula_trf,$(1)),VIEW_DIR=$(abspath $(HANDOFF_TOP_VIEWS)) HANDOFF_MACRO_LIBS=$(HANDOFF_MACRO_LIBS) \
	HANDOFF_VIEWS="$(foreach part,$(HANDOFF_PARTITIONS),$(abspath $(HANDOFF_TOP_VIEWS))/$(part))") run

handoff_timing = $(call handoff_flow,$(1)) RUN_SCRIPT=$(CURDIR)/flow/common/handoff_timing.tcl \
	HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(abspath $(HANDOFF_SIGNOFF_$(1)))/layout/final.odb \
	HANDOFF_SDC=$(CURDIR)/$(HANDOFF_SDC_$(1))

# Liberty view of one corner
# A partition's view is measured on its database in OpenROAD. The top's is
# measured in sta on the assembled netlist, each partition instance with its
# own sign-off run's SPEF, with the corner's cell libraries from the platform.
handoff_liberty_partition = $(call handoff_timing,$(1)) RUN_LOG_NAME_STEM=liberty_$$corner HANDOFF_ACTION=liberty \
	HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF_$(1)))/parasitics/$$corner.spef \
	HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/$(1)/$(1)_$$corner.lib

handoff_liberty_top = case $$corner in SS) variable=WC_NLDM_LIB_FILES;; TT) variable=TC_NLDM_LIB_FILES;; \
		FF) variable=BC_NLDM_LIB_FILES;; *) echo "handoff: unknown corner $$corner"; exit 1;; esac; \
	libraries="$$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(abspath $(HANDOFF_DIR))/work/$(1) VIEW_DIR=$(abspath $(HANDOFF_TOP_VIEWS)) print-$$variable \
		| sed -n "s/^$$variable: //p")"; \
	test -n "$$libraries" || { echo "handoff: the platform gave no $$variable"; exit 1; }; \
	mkdir -p $(HANDOFF_DIR)/work/$(1) && \
	HANDOFF_LEVEL=$(1) HANDOFF_ACTION=liberty HANDOFF_CORNER=$$corner \
	HANDOFF_LIBERTY="$$libraries $(HANDOFF_MACRO_LIBS)" \
	HANDOFF_NETLISTS="$(foreach part,$(HANDOFF_PARTITIONS),$(abspath $(HANDOFF_TOP_SIGNOFF_$(part)))/layout/final.v) \
		$(abspath $(HANDOFF_SIGNOFF_$(1)))/layout/final.v" \
	HANDOFF_PARTITION_SPEFS="$(foreach part,$(HANDOFF_PARTITIONS),$(part) \
		$(abspath $(HANDOFF_TOP_SIGNOFF_$(part)))/parasitics/$$corner.spef)" \
	HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF_$(1)))/parasitics/$$corner.spef \
	HANDOFF_SDC=$(CURDIR)/$(HANDOFF_SDC_$(1)) HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/$(1)/$(1)_$$corner.lib \
	$(HANDOFF_STA) -no_splash -exit $(CURDIR)/flow/common/handoff_timing.tcl \
		> $(HANDOFF_DIR)/work/$(1)/liberty_$$corner.log 2>&1 \
	|| { tail -20 $(HANDOFF_DIR)/work/$(1)/liberty_$$corner.log; exit 1; }; \
	grep "^handoff_timing\|^timing_view" $(HANDOFF_DIR)/work/$(1)/liberty_$$corner.log

# Inputs, copies and timing views of one level
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	$(PYTHON) flow/common/handoff.py check $(1) \
		--odb $(HANDOFF_RESULTS_$(1))/6_final.odb --gds $(HANDOFF_RESULTS_$(1))/6_final.gds \
		--sdc $(HANDOFF_SDC_$(1)) --signoff $(HANDOFF_SIGNOFF_$(1)) --run "HANDOFF_RUN_$(1)=$(HANDOFF_RUN_$(1))" $(2)
	mkdir -p $(HANDOFF_DIR)/$(1)

	@echo "handoff: $(1): GDS, netlist and SPEF"
	cp $(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(HANDOFF_SIGNOFF_$(1))/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done

	@echo "handoff: $(1): Liberty, one corner a session"
	for corner in $(HANDOFF_CORNERS); do \
		$(call $(if $(filter insula_trf,$(1)),handoff_liberty_top,handoff_liberty_partition),$(1)) || exit 1; \
	done

	@echo "handoff: $(1): constraints, one mode and corner a session"
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			$(call handoff_timing,$(1)) RUN_LOG_NAME_STEM=sdc_$${mode}_$$corner HANDOFF_ACTION=sdc \
				HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF_$(1)))/parasitics/$$corner.spef \
				HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/$(1)/$(1)_$${mode}_$$corner.sdc || exit 1; \
		done; \
	done
endef

handoff_expect = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc))

handoff_inputs = --input "database=$(HANDOFF_RESULTS_$(1))/6_final.odb" --signoff "sign-off=$(HANDOFF_SIGNOFF_$(1))"

.PHONY: handoff $(foreach level,$(HANDOFF_PARTITIONS) insula_trf,handoff-$(level)) handoff-test

handoff: $(foreach level,$(HANDOFF_PARTITIONS) insula_trf,handoff-$(level))

# The partition abstracts are the ones that the top is built on, with the M6 blockage file
define handoff_partition
	$(call handoff_level,$(1))

	@echo "handoff: $(1): abstract"
	$(call handoff_flow,$(1)) RUN_SCRIPT=$(CURDIR)/flow/insula_trf/abstract_lef.tcl RUN_LOG_NAME_STEM=abstract \
		VIEW_ODB=$(abspath $(HANDOFF_RESULTS_$(1)))/6_final.odb VIEW_LEF=$(abspath $(HANDOFF_DIR))/$(1)/$(1).lef \
		VIEW_BLOCKAGE=$(abspath $(HANDOFF_DIR))/$(1)/$(1)_m6_blockage.txt

	$(PYTHON) flow/common/handoff.py manifest $(1) $(HANDOFF_DIR)/$(1) --run "$(HANDOFF_RUN_$(1))" \
		$(call handoff_inputs,$(1)) $(foreach file,$(call handoff_expect,$(1)) $(1)_m6_blockage.txt,--expect $(file))
endef

handoff-trf_quadrant:
	$(call handoff_partition,trf_quadrant)

handoff-trf_coarse_rotator:
	$(call handoff_partition,trf_coarse_rotator)

# The top adds the assembled netlist and the partition views it was signed off with
HANDOFF_TOP = $(HANDOFF_DIR)/insula_trf

handoff-insula_trf:
	$(call handoff_level,insula_trf,$(foreach view,$(HANDOFF_TOP_VIEW_FILES),--view $(view)) \
		$(foreach part,$(HANDOFF_PARTITIONS),--partition-signoff $(HANDOFF_TOP_SIGNOFF_$(part)) \
			--run "HANDOFF_TOP_RUN_$(part)=$(HANDOFF_TOP_RUN_$(part))"))

	@echo "handoff: insula_trf: abstract"
	$(call handoff_flow,insula_trf) RUN_SCRIPT=$(CURDIR)/flow/common/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract \
		HANDOFF_ODB=$(abspath $(HANDOFF_RESULTS_insula_trf))/6_final.odb HANDOFF_OUT=$(abspath $(HANDOFF_TOP))/insula_trf.lef

	@echo "handoff: insula_trf: partitions and assembled netlist"
	mkdir -p $(HANDOFF_TOP)/partitions
	cp $(HANDOFF_TOP_VIEW_FILES) $(wildcard $(HANDOFF_TOP_VIEWS)/*_m6_blockage.txt) $(HANDOFF_TOP)/partitions
	$(foreach part,$(HANDOFF_PARTITIONS),cp $(HANDOFF_TOP_SIGNOFF_$(part))/layout/final.v $(HANDOFF_TOP)/partitions/$(part).v &&) true
	$(PYTHON) flow/common/handoff.py assemble $(HANDOFF_TOP)/insula_trf_assembled.v --top $(HANDOFF_TOP)/insula_trf.v \
		$(foreach part,$(HANDOFF_PARTITIONS),--partition $(HANDOFF_TOP)/partitions/$(part).v --expect $(part))

	$(PYTHON) flow/common/handoff.py manifest insula_trf $(HANDOFF_TOP) --run "$(HANDOFF_RUN_insula_trf)" \
		$(call handoff_inputs,insula_trf) --input "partition views=$(HANDOFF_TOP_VIEWS)" \
		$(foreach part,$(HANDOFF_PARTITIONS),--run-for "partitions/$(part)=$(HANDOFF_TOP_RUN_$(part))" \
			--signoff "$(part) sign-off=$(HANDOFF_TOP_SIGNOFF_$(part))") \
		$(foreach file,$(call handoff_expect,insula_trf) insula_trf_assembled.v,--expect $(file)) \
		$(foreach part,$(HANDOFF_PARTITIONS),--expect partitions/$(part).v --expect partitions/$(part).lef)

# Input and manifest checks on doctored inputs
handoff-test:
	$(PYTHON) flow/common/tests/test_handoff.py
