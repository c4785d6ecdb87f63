PROJECT_ROOT := $(abspath .)
CONFIG := signoff/gully_stag.toml
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON ?= python3
BLOCK := $(PROJECT_ROOT)/build/gully_stag

include tools/flow.mk
include model/models.mk
-include tools/equiv.mk
include tools/eco.mk

.DEFAULT_GOAL := check
.PHONY: check bench mutants pytest early targets ci-flow signoff signoff-only handoff lint \
  power-report ir-maps

# continuous integration: function, the flow through global placement, and the checks on its result
check: bench pytest ci-flow
	@echo "check: every step passed"

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

pytest:
	$(PYTHON) -m pytest -q tests

ci-flow: flow-place-check flow-place-def equiv-place early targets

early: flow-place-def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

targets: flow-place-def
	$(PYTHON) scripts/check_targets.py --def $(FLOW_RESULTS)/3_place.odb.def \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.odb.def --chains $(FLOW_RESULTS)/scan_chains.txt

# the release: every stage from synthesis in a variant of its own, the hand-off
# views, the whole sign-off and the project's own checks on the routed block
SIGNOFF_VARIANT ?= release
SIGNOFF_THREADS ?= 8
RELEASE_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(SIGNOFF_VARIANT)

signoff:
	rm -rf $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT) $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_eco
	$(MAKE) flow-all FLOW_VARIANT=$(SIGNOFF_VARIANT) FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-bumps
	$(MAKE) handoff FLOW_VARIANT=$(SIGNOFF_VARIANT)_eco FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) flow-place-def FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(MAKE) signoff-own
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gully_stag

# the grid's feed points follow the outline, so the configuration takes them from the published block
signoff-bumps:
	{ echo "# generated: make signoff-bumps copies the bump feed points that the flow's flow/bumps.tcl wrote for the published block"; \
	  cat $(BLOCK)/gully_stag.bumps.toml; } > signoff/gully_stag.bumps.toml
	git diff --quiet -- signoff/gully_stag.bumps.toml || echo "signoff-bumps: the feed points changed, commit signoff/gully_stag.bumps.toml"

# the project's own checks: floorplan and scan targets, scan shift through every chain,
# the four-state reset simulation, the idle and snoop-only power ratios and the SLVT share
signoff-own:
	$(PYTHON) scripts/check_targets.py --def $(BLOCK)/final.def \
	  --floorplan-def $(RELEASE_RESULTS)/2_floorplan.odb.def --chains $(RELEASE_RESULTS)/scan_chains.txt
	$(PYTHON) scripts/scan_shift_sim.py --def $(BLOCK)/final.def --chains $(RELEASE_RESULTS)/scan_chains.txt
	$(PYTHON) scripts/reset_xsim.py --def $(BLOCK)/final.def
	$(PYTHON) scripts/power_ratios.py --def $(BLOCK)/final.def
	$(PYTHON) scripts/slvt_share.py --def $(BLOCK)/final.def

# hand-off: the views of the published block, its power reports and drop maps, and the manifest
handoff:
	test "$$(cat $(BLOCK_DIR)/variant.txt)" = "$(FLOW_VARIANT)" || \
	  { echo "handoff: the published block is not of variant $(FLOW_VARIANT)"; exit 1; }
	$(MAKE) handoff-views
	$(MAKE) power-report ir-maps REPORT_DIR=$(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --run $(FLOW_VARIANT) --reports power_report ir_maps

# hand-off power reports and drop maps of the published block, at the typical
# corner; REPORT_DIR takes them elsewhere, such as into the hand-off folder
REPORT_DIR ?= $(PROJECT_ROOT)/build/ownchecks
POWER_WORK ?= $(PROJECT_ROOT)/build/ownchecks/power_report
IR_WORK ?= $(PROJECT_ROOT)/build/ownchecks/ir_maps

power-report:
	test -s $(BLOCK_DIR)/final.def
	test -s $(BLOCK_DIR)/variant.txt
	$(PYTHON) scripts/power_report.py --def $(BLOCK_DIR)/final.def --variant $$(cat $(BLOCK_DIR)/variant.txt) \
	  --work $(POWER_WORK) --out $(REPORT_DIR)/power_report

# the power report must be made first, from the same block
ir-maps:
	test -s $(BLOCK_DIR)/final.def
	$(PYTHON) scripts/ir_maps.py --def $(BLOCK_DIR)/final.def --power $(REPORT_DIR)/power_report/power_report.json \
	  --bumps $(BLOCK_DIR)/gully_stag.bumps.toml --work $(IR_WORK) --out $(REPORT_DIR)/ir_maps

# release 1.1: the patches of eco/ applied to a copy of the frozen RTL and
# bench, with a design file that names the copy
ECO_NAME ?= eco1
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(PROJECT_ROOT)/$(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test ! -s $$patch || patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_DIR)/src \
	  --output $(ECO_DIR)/design.json
