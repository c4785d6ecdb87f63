PROJECT_ROOT := $(abspath .)
CONFIG := signoff/gully_stag.toml
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON ?= python3
BLOCK := $(PROJECT_ROOT)/build/gully_stag

include tools/flow.mk
include model/models.mk
-include tools/equiv.mk

.DEFAULT_GOAL := check
.PHONY: check bench mutants pytest early targets ci-flow signoff signoff-only handoff lint

# continuous integration: function, the flow through global placement, and the checks on its result
check: bench pytest ci-flow
	@echo "check: every step passed"

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

pytest:
	$(PYTHON) -m pytest -q tests

ci-flow: flow-place-check flow-place-def equiv-place early targets

early: flow-place-def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

targets: flow-place-def
	$(PYTHON) scripts/check_targets.py --def $(FLOW_RESULTS)/3_place.odb.def \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.odb.def --chains $(FLOW_RESULTS)/scan_chains.txt
