# Insula-TRF build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON ?= python3
SIGNOFF ?= signoff

export FLOW_HOME

.PHONY: test model unit bench-check

# Reference model checks
unit:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# Murphi models of the pipelines, outside CI
model:
	bash model/run_murphi.sh

-include flow/*/level.mk
