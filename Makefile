PROJECT_ROOT := $(abspath .)
CONFIG := signoff/gully_stag.toml
ECO_CONFIG := signoff/gully_stag_eco1.toml
GRADE_CONFIG := signoff/gully_stag_8533.toml
COMPACT_CONFIG := signoff/gully_stag_compact.toml
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON ?= python3
BLOCK := $(PROJECT_ROOT)/build/gully_stag

include tools/flow.mk
include model/models.mk
-include tools/equiv.mk
include tools/eco.mk

.DEFAULT_GOAL := check
.PHONY: check check-steps bench bench-eco bench-grade bench-faults mutants pytest compare-builds early targets ci-flow signoff signoff-eco signoff-only handoff handoff-eco lint \
  power-report ir-maps

# continuous integration: function, the flow through global placement, and the
# checks on its result. The steps run side by side, five at a time, with every
# layout at 3 threads and every sign-off step at 3 cores, so that at most 15
# cores are busy; the four layouts come first because they take longest
CHECK_JOBS ?= 5
CHECK_THREADS ?= 3
CHECK_STEPS = ci-flow-lp ci-flow ci-flow-compact ci-flow-grade bench bench-lp bench-eco bench-grade bench-compact \
  bench-compact-eco1 bench-start pytest

check:
	$(MAKE) -j $(CHECK_JOBS) --output-sync=target check-steps FLOW_THREADS=$(CHECK_THREADS) SIGNOFF_JOBS=$(CHECK_THREADS) \
	  EQUIV_THREADS=$(CHECK_THREADS)
	@echo "check: every step passed"

check-steps: $(CHECK_STEPS)

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

# the patched RTL and bench of release 1.1
bench-eco: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench_eco1

# the release 1.1 copy at the grade's clock
bench-grade: grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench_8533

# planted faults of release 1.1, each of which the bench must fail at 1.0 and
# 0.9375 ns, and of the compact block's ECO at 1.0 ns; both sets run even when
# the first fails; outside CI
bench-faults: grade-src compact-eco-src
	status=0; \
	$(PYTHON) scripts/bench_faults.py $(ECO_DIR)/design.json $(GRADE_DIR)/design.json || status=1; \
	$(PYTHON) scripts/bench_faults.py $(COMPACT_ECO_DIR)/design.json --source $(COMPACT_ECO_DIR)/src \
	  --faults tests/faults/$(COMPACT_ECO_NAME) --work build/bench_faults_$(COMPACT_ECO_NAME) || status=1; \
	exit $$status

# the idle run of every level's bench from an unknown start and from eight
# random ones, judged from the first clk edge of the power-on reset
BENCH_START_DESIGNS = design.json $(ECO_DIR)/design.json $(GRADE_DIR)/design.json $(COMPACT_ECO_DIR)/design.json \
  $(LP_DIR)/design.json

.PHONY: bench-start
bench-start: grade-src compact-eco-src lp-src
	status=0; \
	for design in $(BENCH_START_DESIGNS); do \
	  $(PYTHON) scripts/bench_start.py $$design || status=1; \
	done; \
	exit $$status

pytest:
	$(PYTHON) -m pytest -q tests

# the lookup order of the victim engine, which the proof about mutant 22 in
# pytest assumes; outside CI, since its inductive step has not closed within
# 25 minutes, and the time-out fails it
PROOF_PATCHES ?=
PROOF_TIMEOUT ?= 7200
.PHONY: proof-lookup-order
proof-lookup-order:
	rm -rf build/proofs/lookup_order
	mkdir -p build/proofs/lookup_order
	timeout $(PROOF_TIMEOUT) $(PYTHON) tests/test_victim_engine_proofs.py build/proofs/lookup_order $(PROOF_PATCHES)

# compares each level's published block with that of another build folder
# (say, a clean clone's): layouts with the GDS dates left out, netlists, bumps
BLOCKS = gully_stag gully_stag_$(ECO_NAME) gully_stag_$(GRADE_NAME) gully_stag_$(COMPACT_NAME) gully_stag_$(COMPACT_ECO_NAME) \
  gully_stag_$(LP_NAME)
compare-builds:
	@test -n "$(OTHER_BUILD)" || { echo "compare-builds: give OTHER_BUILD, another build folder"; exit 1; }
	status=0; for block in $(BLOCKS); do \
	  $(PYTHON) scripts/compare_builds.py --first build/$$block --second $(OTHER_BUILD)/$$block \
	    --files final.def final.gds synth.v gully_stag.bumps.toml || status=1; \
	done; exit $$status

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
	rm -rf $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT) $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_eco \
	  $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(ECO_NAME) \
	  $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(GRADE_NAME) $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(GRADE_NAME)_eco \
	  $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(COMPACT_NAME) $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(COMPACT_NAME)_eco \
	  $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(COMPACT_ECO_NAME) \
	  $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(LP_NAME) $(FLOW_WORK)/*/asap7/gully_stag/$(SIGNOFF_VARIANT)_$(LP_NAME)_eco
	$(MAKE) flow-all FLOW_VARIANT=$(SIGNOFF_VARIANT) FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-bumps
	$(MAKE) handoff FLOW_VARIANT=$(SIGNOFF_VARIANT)_eco FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) flow-place-def FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(MAKE) signoff-own
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gully_stag
	$(MAKE) signoff-eco
	$(MAKE) signoff-grade
	$(MAKE) signoff-compact
	$(MAKE) signoff-compact-eco1
	$(MAKE) signoff-lp

# release 1.1: the ECO on the routed 1.0 block, its hand-off, the project's
# own checks and the sign-off of its configuration
ECO_VARIANT = $(SIGNOFF_VARIANT)_$(ECO_NAME)
ECO_BLOCK = $(PROJECT_ROOT)/build/gully_stag_$(ECO_NAME)
signoff-eco:
	$(MAKE) eco-synth FLOW_VARIANT=$(ECO_VARIANT) FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) eco-flow FLOW_VARIANT=$(ECO_VARIANT) ECO_FROM=$(SIGNOFF_VARIANT)_eco FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) eco-publish FLOW_VARIANT=$(ECO_VARIANT)
	$(MAKE) eco-frozen
	$(MAKE) handoff-eco FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-own OWN_BLOCK=$(ECO_BLOCK) OWN_CHAINS=$(ECO_BLOCK)/scan_chains.txt \
	  OWN_DESIGN=$(ECO_DIR)/design.json OWN_RTL=$(ECO_DIR)/src/rtl OWN_WORK=build/ownchecks/$(ECO_NAME)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gully_stag_$(ECO_NAME)

# the hand-off views of the release 1.1 block, with its power reports and drop maps
handoff-eco:
	$(MAKE) handoff FLOW_VARIANT=$(ECO_VARIANT) BLOCK_DIR=$(ECO_BLOCK) OWN_DESIGN=$(ECO_DIR)/design.json

# the grid's feed points follow the outline, so the configuration takes them from the published block
signoff-bumps:
	{ echo "# generated: make signoff-bumps copies the bump feed points that the flow's flow/bumps.tcl wrote for the published block"; \
	  cat $(BLOCK)/gully_stag.bumps.toml; } > signoff/gully_stag.bumps.toml
	git diff --quiet -- signoff/gully_stag.bumps.toml || echo "signoff-bumps: the feed points changed, commit signoff/gully_stag.bumps.toml"

# the project's own checks: floorplan and scan targets, scan shift through every chain,
# the four-state reset simulation, the idle and snoop-only power ratios, the SLVT share
# and the SRAM-enable test at the level's own clock
OWN_BLOCK ?= $(BLOCK)
OWN_CHAINS ?= $(RELEASE_RESULTS)/scan_chains.txt
OWN_DESIGN ?= design.json
OWN_RTL ?= rtl
OWN_WORK ?=
OWN_FLOORPLAN ?= $(RELEASE_RESULTS)/2_floorplan.odb.def
OWN_TARGETS ?= --rtl $(OWN_RTL)
signoff-own:
	$(PYTHON) scripts/check_targets.py --def $(OWN_BLOCK)/final.def \
	  --floorplan-def $(OWN_FLOORPLAN) --chains $(OWN_CHAINS) $(OWN_TARGETS)
	$(PYTHON) scripts/scan_shift_sim.py --def $(OWN_BLOCK)/final.def --chains $(OWN_CHAINS) \
	  $(if $(OWN_WORK),--work $(OWN_WORK)/shift_sim)
	$(PYTHON) scripts/reset_xsim.py --def $(OWN_BLOCK)/final.def --design $(OWN_DESIGN) \
	  $(if $(OWN_WORK),--work $(OWN_WORK)/reset_xsim)
	$(PYTHON) scripts/power_ratios.py --def $(OWN_BLOCK)/final.def --design $(OWN_DESIGN) --sdc $(FLOW_FUNC_SDC) \
	  $(if $(OWN_WORK),--work $(OWN_WORK)/power)
	$(PYTHON) scripts/slvt_share.py --def $(OWN_BLOCK)/final.def
	$(PYTHON) tests/sram_enable/run.py --jobs $(SRAM_ENABLE_JOBS) $(OWN_DESIGN)

# hand-off: the views of the published block, its power reports and drop maps, and the manifest
handoff:
	test "$$(cat $(BLOCK_DIR)/variant.txt)" = "$(FLOW_VARIANT)" || \
	  { echo "handoff: the published block is not of variant $(FLOW_VARIANT)"; exit 1; }
	$(MAKE) handoff-views
	$(MAKE) power-report ir-maps REPORT_DIR=$(HANDOFF_DIR)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --run $(FLOW_VARIANT) --reports power_report ir_maps $(if $(HANDOFF_CHANGES),--changes $(HANDOFF_CHANGES))

# hand-off power reports and drop maps of the published block, at the typical
# corner; REPORT_DIR takes them elsewhere, such as into the hand-off folder
REPORT_DIR ?= $(PROJECT_ROOT)/build/ownchecks
POWER_WORK ?= $(PROJECT_ROOT)/build/ownchecks/power_report
IR_WORK ?= $(PROJECT_ROOT)/build/ownchecks/ir_maps

power-report:
	test -s $(BLOCK_DIR)/final.def
	test -s $(BLOCK_DIR)/variant.txt
	$(PYTHON) scripts/power_report.py --def $(BLOCK_DIR)/final.def --variant $$(cat $(BLOCK_DIR)/variant.txt) \
	  --design $(OWN_DESIGN) --sdc $(FLOW_FUNC_SDC) --work $(POWER_WORK) --out $(REPORT_DIR)/power_report

# the power report must be made first, from the same block
ir-maps:
	test -s $(BLOCK_DIR)/final.def
	$(PYTHON) scripts/ir_maps.py --def $(BLOCK_DIR)/final.def --power $(REPORT_DIR)/power_report/power_report.json \
	  --design $(OWN_DESIGN) --bumps $(BLOCK_DIR)/gully_stag.bumps.toml --work $(IR_WORK) --out $(REPORT_DIR)/ir_maps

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

# the [frozen] table of the ECO's configuration, from the ECO run's record
.PHONY: eco-frozen
eco-frozen:
	$(PYTHON) scripts/eco_frozen.py --record build/gully_stag_$(ECO_NAME)/eco_record.txt \
	  --registers eco/registers.txt --start build/gully_stag/final.def \
	  --output signoff/gully_stag_$(ECO_NAME).frozen.toml
	git diff --quiet -- signoff/gully_stag_$(ECO_NAME).frozen.toml || \
	  echo "eco-frozen: the table changed, commit signoff/gully_stag_$(ECO_NAME).frozen.toml"

# release 1.2: the 8,533 MT/s grade, laid out afresh from the release 1.1 copy
# at its own clock, in the place of release 1.0
GRADE_NAME = 8533
GRADE_PERIOD_NS = 0.9375
GRADE_DIR = build/$(GRADE_NAME)
GRADE_VARIANT ?= $(SIGNOFF_VARIANT)_$(GRADE_NAME)
GRADE_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(GRADE_VARIANT)
GRADE_BLOCK = $(PROJECT_ROOT)/build/gully_stag_$(GRADE_NAME)
GRADE_SDC = $(PROJECT_ROOT)/constraints/gully_stag_$(GRADE_NAME).func.sdc
GRADE_FLOW = FLOW_VARIANT=$(GRADE_VARIANT) FLOW_FUNC_SDC=$(GRADE_SDC) BLOCK_DIR=$(GRADE_BLOCK)

.PHONY: grade-src grade-place grade-flow grade-early ci-flow-grade signoff-grade handoff-8533

# a half period of 468.75 ps needs a precision finer than 1 ps: at 1 ps the two
# clocks ran at 938 and 4,688 ps, out of their ratio of five, and the crossing's
# latency moved between writes
grade-src: eco-src
	mkdir -p $(GRADE_DIR)
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_DIR)/src \
	  --clock clk=$(GRADE_PERIOD_NS) --timescale 1ns/1fs \
	  --sdc constraints/gully_stag_$(GRADE_NAME).func.sdc constraints/gully_stag.shift.sdc --output $(GRADE_DIR)/design.json

# through global placement, with the checks of each mode
grade-place: grade-src
	$(MAKE) flow-place-check flow-place-def $(GRADE_FLOW) FLOW_VERILOG="$(ECO_VERILOG)"

grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_place.odb.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early_8533

# continuous integration of the grade: through global placement, equivalence of
# the placed netlist with the release 1.1 RTL, the early check and the targets
ci-flow-grade: grade-early
	$(MAKE) equiv-place $(GRADE_FLOW) FLOW_VERILOG="$(ECO_VERILOG)"
	$(PYTHON) scripts/check_targets.py --def $(GRADE_RESULTS)/3_place.odb.def \
	  --floorplan-def $(GRADE_RESULTS)/2_floorplan.odb.def --chains $(GRADE_RESULTS)/scan_chains.txt

# the routed block, published with its chains; its bump feed points must be those of release 1.0
grade-flow: grade-src
	$(MAKE) flow-all $(GRADE_FLOW) FLOW_VERILOG="$(ECO_VERILOG)"
	cp $(GRADE_RESULTS)_eco/scan_chains.txt $(GRADE_BLOCK)/scan_chains.txt
	cmp $(GRADE_BLOCK)/gully_stag.bumps.toml $(BLOCK)/gully_stag.bumps.toml

handoff-8533:
	$(MAKE) handoff FLOW_VARIANT=$(GRADE_VARIANT)_eco FLOW_FUNC_SDC=$(GRADE_SDC) BLOCK_DIR=$(GRADE_BLOCK) \
	  OWN_DESIGN=$(GRADE_DIR)/design.json

signoff-grade:
	$(MAKE) grade-flow FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) flow-place-def $(GRADE_FLOW) FLOW_VERILOG="$(ECO_VERILOG)"
	$(MAKE) handoff-8533 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-own OWN_BLOCK=$(GRADE_BLOCK) OWN_CHAINS=$(GRADE_BLOCK)/scan_chains.txt \
	  OWN_FLOORPLAN=$(GRADE_RESULTS)/2_floorplan.odb.def OWN_DESIGN=$(GRADE_DIR)/design.json \
	  OWN_RTL=$(ECO_DIR)/src/rtl FLOW_FUNC_SDC=$(GRADE_SDC) OWN_WORK=build/ownchecks/$(GRADE_NAME)
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gully_stag_$(GRADE_NAME)

# the SRAM-enable test on the RTL of each level, at the level's own clk period
# and bench precision, running every level even when an earlier one fails
SRAM_ENABLE_JOBS ?= 4
.PHONY: sram-enable
sram-enable: eco-src grade-src
	status=0; \
	for design in design.json $(ECO_DIR)/design.json $(GRADE_DIR)/design.json; do \
	  $(PYTHON) tests/sram_enable/run.py --jobs $(SRAM_ENABLE_JOBS) $$design || status=1; \
	done; \
	exit $$status

# release 1.3: the compact derivative, the release 1.1 copy laid out afresh at
# 1.0 GHz in the chip's slot of 120 x 175 um
COMPACT_NAME = compact
COMPACT_VARIANT ?= $(SIGNOFF_VARIANT)_$(COMPACT_NAME)
COMPACT_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(COMPACT_VARIANT)
COMPACT_BLOCK = $(PROJECT_ROOT)/build/gully_stag_$(COMPACT_NAME)
COMPACT_FLOW = FLOW_VARIANT=$(COMPACT_VARIANT) BLOCK_DIR=$(COMPACT_BLOCK) FLOW_LEVEL=$(COMPACT_NAME) \
  FLOORPLAN_ARGS="--slot 120.0 175.0"
SPARE_TARGETS = --spares 25.0 25.0
COMPACT_TARGETS = --slot 120.0 175.0 --rtl $(ECO_DIR)/src/rtl $(SPARE_TARGETS)
# synthesis keeps the register block's decoded selects as named nets
COMPACT_VERILOG = $(ECO_VERILOG) $(PROJECT_ROOT)/flow/keep_selects.sv

.PHONY: bench-compact compact-place compact-early ci-flow-compact compact-flow signoff-compact handoff-compact \
  signoff-compact-bumps

bench-compact: eco-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench_$(COMPACT_NAME)

# through global placement, with the checks of each mode
compact-place: eco-src
	$(MAKE) flow-place-check flow-place-def $(COMPACT_FLOW) FLOW_VERILOG="$(COMPACT_VERILOG)"

compact-early: compact-place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_RESULTS)/3_place.odb.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_early_$(COMPACT_NAME)

# continuous integration of the compact level: through global placement,
# equivalence of the placed netlist with the release 1.1 RTL, the early check
# and the targets
ci-flow-compact: compact-early
	$(MAKE) equiv-place $(COMPACT_FLOW) FLOW_VERILOG="$(COMPACT_VERILOG)"
	$(PYTHON) scripts/check_targets.py --def $(COMPACT_RESULTS)/3_place.odb.def $(COMPACT_TARGETS) \
	  --floorplan-def $(COMPACT_RESULTS)/2_floorplan.odb.def --chains $(COMPACT_RESULTS)/scan_chains.txt

# the routed block, published with its chains and its own bump feed points
compact-flow: eco-src
	$(MAKE) flow-all $(COMPACT_FLOW) FLOW_VERILOG="$(COMPACT_VERILOG)"
	cp $(COMPACT_RESULTS)_eco/scan_chains.txt $(COMPACT_BLOCK)/scan_chains.txt
	$(MAKE) signoff-compact-bumps

signoff-compact-bumps:
	{ echo "# generated: make signoff-compact-bumps copies the bump feed points that the flow's flow/bumps.tcl wrote for the compact block"; \
	  cat $(COMPACT_BLOCK)/gully_stag.bumps.toml; } > signoff/gully_stag_compact.bumps.toml
	git diff --quiet -- signoff/gully_stag_compact.bumps.toml || \
	  echo "signoff-compact-bumps: the feed points changed, commit signoff/gully_stag_compact.bumps.toml"

handoff-compact:
	$(MAKE) handoff FLOW_VARIANT=$(COMPACT_VARIANT)_eco BLOCK_DIR=$(COMPACT_BLOCK) OWN_DESIGN=$(ECO_DIR)/design.json

signoff-compact:
	$(MAKE) compact-flow FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) flow-place-def $(COMPACT_FLOW) FLOW_VERILOG="$(COMPACT_VERILOG)"
	$(MAKE) handoff-compact FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-own OWN_BLOCK=$(COMPACT_BLOCK) OWN_CHAINS=$(COMPACT_BLOCK)/scan_chains.txt \
	  OWN_FLOORPLAN=$(COMPACT_RESULTS)/2_floorplan.odb.def OWN_DESIGN=$(ECO_DIR)/design.json \
	  OWN_RTL=$(ECO_DIR)/src/rtl OWN_TARGETS="$(COMPACT_TARGETS)" OWN_WORK=build/ownchecks/$(COMPACT_NAME)
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gully_stag_$(COMPACT_NAME)

# release 1.4: the compact block's metal-only ECO (STATUS bit 31 reads
# TAG_ERR_LINE bit 31), whose RTL and bench patches go on top of the release
# 1.1 copy
COMPACT_ECO_NAME = compact_eco1
COMPACT_ECO_CONFIG := signoff/gully_stag_$(COMPACT_ECO_NAME).toml
COMPACT_ECO_DIR = build/$(COMPACT_ECO_NAME)
COMPACT_ECO_SRC = $(PROJECT_ROOT)/$(COMPACT_ECO_DIR)/src
COMPACT_ECO_PATCHES = $(ECO_PATCHES) eco/compact_rtl.patch eco/compact_bench.patch

.PHONY: compact-eco-src bench-compact-eco1
compact-eco-src:
	rm -rf $(COMPACT_ECO_SRC)
	mkdir -p $(COMPACT_ECO_SRC)
	cp -r rtl tb design.json $(COMPACT_ECO_SRC)/
	for patch in $(COMPACT_ECO_PATCHES); do \
	  test -s $$patch || { echo "compact-eco-src: $$patch is missing"; exit 1; }; \
	  patch -p1 -s --no-backup-if-mismatch -d $(COMPACT_ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design $(COMPACT_ECO_SRC)/design.json --prefix $(COMPACT_ECO_DIR)/src \
	  --output $(COMPACT_ECO_DIR)/design.json

bench-compact-eco1: compact-eco-src
	$(SIGNOFF) run $(COMPACT_ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_bench_$(COMPACT_ECO_NAME)

# the ECO on the routed compact block: the patched copy synthesized as the
# base was, the cones compared and the change planned on spare cells, then
# applied and routed on the base's database, which must match the committed
# placement digest
COMPACT_ECO_VARIANT ?= $(SIGNOFF_VARIANT)_$(COMPACT_ECO_NAME)
COMPACT_ECO_FROM ?= $(COMPACT_VARIANT)_eco
COMPACT_ECO_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(COMPACT_ECO_VARIANT)
COMPACT_ECO_REPORTS = $(FLOW_WORK)/reports/asap7/gully_stag/$(COMPACT_ECO_VARIANT)
COMPACT_ECO_OBJECTS = $(FLOW_WORK)/objects/asap7/gully_stag/$(COMPACT_ECO_VARIANT)
COMPACT_BASE_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(COMPACT_ECO_FROM)
COMPACT_ECO_BLOCK = $(PROJECT_ROOT)/build/gully_stag_$(COMPACT_ECO_NAME)
COMPACT_ECO_VERILOG = $(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/$(COMPACT_ECO_DIR)/design.json 2>/dev/null)) \
  $(PROJECT_ROOT)/flow/keep_selects.sv
COMPACT_ECO_FLOW = FLOW_VARIANT=$(COMPACT_ECO_VARIANT) BLOCK_DIR=$(COMPACT_ECO_BLOCK) FLOW_LEVEL=$(COMPACT_NAME) \
  FLOORPLAN_ARGS="--slot 120.0 175.0"
COMPACT_DIGEST = signoff/gully_stag_compact.placement.txt
COMPACT_ECO_TARGETS = --slot 120.0 175.0 --rtl $(COMPACT_ECO_DIR)/src/rtl $(SPARE_TARGETS) \
  --eco-plan $(COMPACT_ECO_BLOCK)/eco_plan.txt

.PHONY: compact-digest compact-eco-flow compact-eco-synth compact-eco-route compact-eco-apply compact-eco-publish \
  handoff-compact-eco1 signoff-compact-eco1

# the digest of the signed-off base, committed with the base
compact-digest:
	$(PYTHON) scripts/placement_digest.py write --def build/gully_stag_$(COMPACT_NAME)/final.def --output $(COMPACT_DIGEST)
	git diff --quiet -- $(COMPACT_DIGEST) || echo "compact-digest: the base placement changed, commit $(COMPACT_DIGEST)"

compact-eco-flow: compact-eco-src
	$(PYTHON) scripts/placement_digest.py check --def $(COMPACT_BASE_RESULTS)/6_final.def --digest $(COMPACT_DIGEST)
	$(MAKE) compact-eco-synth
	$(MAKE) compact-eco-route

compact-eco-synth:
	$(MAKE) flow-synth $(COMPACT_ECO_FLOW) FLOW_VERILOG="$(COMPACT_ECO_VERILOG)"

compact-eco-route: SHELL = /bin/bash
compact-eco-route:
	test -f $(COMPACT_ECO_RESULTS)/1_2_yosys.v
	mkdir -p $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_REPORTS) $(COMPACT_ECO_OBJECTS) $(FLOW_WORK)/logs/asap7/gully_stag/$(COMPACT_ECO_VARIANT)
	cp -p $(COMPACT_BASE_RESULTS)/6_final.odb $(COMPACT_BASE_RESULTS)/6_final.spef $(COMPACT_BASE_RESULTS)/6_final.sdc \
	  $(COMPACT_BASE_RESULTS)/gully_stag.bumps.toml $(COMPACT_BASE_RESULTS)/scan_chains.txt $(COMPACT_ECO_RESULTS)/
	cp -p $(FLOW_WORK)/objects/asap7/gully_stag/$(COMPACT_VARIANT)/outline.mk $(COMPACT_ECO_OBJECTS)/
	rm -f $(COMPACT_ECO_RESULTS)/6_1_fill.odb $(COMPACT_ECO_OBJECTS)/eco_plan.txt
	eval "$$($(call orfs_values,SLOW_LIB_FILES))" && \
	$(PYTHON) scripts/eco_spare_plan.py --base $(COMPACT_BASE_RESULTS)/6_final.v --base-def $(COMPACT_BASE_RESULTS)/6_final.def \
	  --patched $(COMPACT_ECO_RESULTS)/1_2_yosys.v --liberty $$SLOW_LIB_FILES \
	  --plan $(COMPACT_ECO_OBJECTS)/eco_plan.txt --record $(COMPACT_ECO_REPORTS)/eco_record.txt
	$(MAKE) compact-eco-apply $(COMPACT_ECO_FLOW)

compact-eco-apply:
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_spare.tcl RUN_LOG_NAME_STEM=6_eco_spare \
	  ECO_SOURCE=6_final.odb ECO_PLAN=$(COMPACT_ECO_OBJECTS)/eco_plan.txt ECO_OUTPUT=6_1_fill
	test -f $(COMPACT_ECO_RESULTS)/6_1_fill.odb
	cp $(COMPACT_BASE_RESULTS)/6_final.sdc $(COMPACT_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_AFTER_SYNTHESIS) do-6_report do-gds

# the files that the ECO's sign-off reads, its change list and the layers it changed
compact-eco-publish:
	$(MAKE) flow-publish $(COMPACT_ECO_FLOW)
	cp $(COMPACT_ECO_RESULTS)/scan_chains.txt $(COMPACT_ECO_BLOCK)/scan_chains.txt
	cp $(COMPACT_ECO_REPORTS)/eco_record.txt $(COMPACT_ECO_OBJECTS)/eco_plan.txt $(COMPACT_ECO_BLOCK)/
	$(PYTHON) scripts/gds_layer_xor.py --base build/gully_stag_$(COMPACT_NAME)/final.gds --eco $(COMPACT_ECO_BLOCK)/final.gds \
	  --top gully_stag --threads 4 --report $(COMPACT_ECO_BLOCK)/layer_xor.txt

# the compact hand-off's views of the changed block, with the change list
handoff-compact-eco1:
	mkdir -p $(COMPACT_ECO_BLOCK)/handoff
	cp $(COMPACT_ECO_BLOCK)/eco_record.txt $(COMPACT_ECO_BLOCK)/eco_plan.txt $(COMPACT_ECO_BLOCK)/layer_xor.txt \
	  $(COMPACT_ECO_BLOCK)/handoff/
	$(MAKE) handoff $(COMPACT_ECO_FLOW) OWN_DESIGN=$(COMPACT_ECO_DIR)/design.json \
	  HANDOFF_CHANGES="eco_record.txt eco_plan.txt layer_xor.txt"

signoff-compact-eco1:
	$(MAKE) compact-eco-flow FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) compact-eco-publish
	$(MAKE) handoff-compact-eco1 FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-own OWN_BLOCK=$(COMPACT_ECO_BLOCK) OWN_CHAINS=$(COMPACT_ECO_BLOCK)/scan_chains.txt \
	  OWN_FLOORPLAN=$(COMPACT_RESULTS)/2_floorplan.odb.def OWN_DESIGN=$(COMPACT_ECO_DIR)/design.json \
	  OWN_RTL=$(COMPACT_ECO_DIR)/src/rtl OWN_TARGETS="$(COMPACT_ECO_TARGETS)" OWN_WORK=build/ownchecks/$(COMPACT_ECO_NAME)
	$(SIGNOFF) run $(COMPACT_ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gully_stag_$(COMPACT_ECO_NAME)

# release 1.5: the low-power build, the release 1.1 copy with the power
# patches of eco/lp_rtl.patch, laid out afresh at 1.0 GHz in the place of
# release 1.0 with a clock tree set for power (FLOW_LEVEL lp in flow/config.mk)
LP_NAME = lp
LP_CONFIG := signoff/gully_stag_$(LP_NAME).toml
LP_DIR = build/$(LP_NAME)
LP_SRC = $(PROJECT_ROOT)/$(LP_DIR)/src
LP_PATCHES = $(ECO_PATCHES) eco/lp_rtl.patch
LP_VARIANT ?= $(SIGNOFF_VARIANT)_$(LP_NAME)
LP_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(LP_VARIANT)
LP_BLOCK = $(PROJECT_ROOT)/build/gully_stag_$(LP_NAME)
LP_VERILOG = $(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/$(LP_DIR)/design.json 2>/dev/null))
# clock gates of three times the drive take twice the registers each, so the
# tree has half as many gated branches to reach
LP_FLOW = FLOW_VARIANT=$(LP_VARIANT) BLOCK_DIR=$(LP_BLOCK) FLOW_LEVEL=$(LP_NAME) SYNTH_CLOCK_GATE=ICGx3_ASAP7_75t_L

.PHONY: lp-src bench-lp lp-place lp-early ci-flow-lp lp-flow handoff-lp signoff-lp

lp-src:
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb design.json $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  test -s $$patch || { echo "lp-src: $$patch is missing"; exit 1; }; \
	  patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design $(LP_SRC)/design.json --prefix $(LP_DIR)/src \
	  --output $(LP_DIR)/design.json

bench-lp: lp-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench_$(LP_NAME)

# through global placement, with the checks of each mode
lp-place: lp-src
	$(MAKE) flow-place-check flow-place-def $(LP_FLOW) FLOW_VERILOG="$(LP_VERILOG)"

lp-early: lp-place
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_RESULTS)/3_place.odb.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_early_$(LP_NAME)

# continuous integration of the low-power build: through global placement,
# equivalence of the placed netlist with the patched RTL, the early check and
# the targets
ci-flow-lp: lp-early
	$(MAKE) equiv-place $(LP_FLOW) FLOW_VERILOG="$(LP_VERILOG)"
	$(PYTHON) scripts/check_targets.py --def $(LP_RESULTS)/3_place.odb.def \
	  --floorplan-def $(LP_RESULTS)/2_floorplan.odb.def --chains $(LP_RESULTS)/scan_chains.txt

# the routed block, published with its chains; its bump feed points must be those of release 1.0
lp-flow: lp-src
	$(MAKE) flow-all $(LP_FLOW) FLOW_VERILOG="$(LP_VERILOG)"
	cp $(LP_RESULTS)_eco/scan_chains.txt $(LP_BLOCK)/scan_chains.txt
	cmp $(LP_BLOCK)/gully_stag.bumps.toml $(BLOCK)/gully_stag.bumps.toml

handoff-lp:
	$(MAKE) handoff FLOW_VARIANT=$(LP_VARIANT)_eco BLOCK_DIR=$(LP_BLOCK) FLOW_LEVEL=$(LP_NAME) \
	  OWN_DESIGN=$(LP_DIR)/design.json

signoff-lp:
	$(MAKE) lp-flow FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) flow-place-def $(LP_FLOW) FLOW_VERILOG="$(LP_VERILOG)"
	$(MAKE) handoff-lp FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) signoff-own OWN_BLOCK=$(LP_BLOCK) OWN_CHAINS=$(LP_BLOCK)/scan_chains.txt \
	  OWN_FLOORPLAN=$(LP_RESULTS)/2_floorplan.odb.def OWN_DESIGN=$(LP_DIR)/design.json \
	  OWN_RTL=$(LP_DIR)/src/rtl OWN_WORK=build/ownchecks/$(LP_NAME)
	$(MAKE) lp-power-check
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gully_stag_$(LP_NAME)

# standard-cell power of the low-power level against release 1.1, measured
# again in the same run on the bench's windows; the two runs go side by side
LP_POWER_DIR = build/ownchecks/lp_power
LP_POWER_THREADS ?= 2
LP_POWER_RUN = $(PYTHON) scripts/power_report.py --def $(1)/final.def --variant $$(cat $(1)/variant.txt) \
  --design $(2) --sdc $(FLOW_FUNC_SDC) --threads $(LP_POWER_THREADS) --work $(LP_POWER_DIR)/$(3) \
  > $(LP_POWER_DIR)/$(3)/power_report.log 2>&1

.PHONY: lp-power-check

lp-power-check:
	test -s $(ECO_BLOCK)/variant.txt
	test -s $(LP_BLOCK)/variant.txt
	mkdir -p $(LP_POWER_DIR)/$(ECO_NAME) $(LP_POWER_DIR)/$(LP_NAME)
	$(call LP_POWER_RUN,$(ECO_BLOCK),$(ECO_DIR)/design.json,$(ECO_NAME)) & base=$$!; \
	$(call LP_POWER_RUN,$(LP_BLOCK),$(LP_DIR)/design.json,$(LP_NAME)) & level=$$!; \
	status=0; \
	wait $$base || status=1; \
	wait $$level || status=1; \
	cat $(LP_POWER_DIR)/$(ECO_NAME)/power_report.log $(LP_POWER_DIR)/$(LP_NAME)/power_report.log; \
	exit $$status
	$(PYTHON) scripts/lp_power_check.py --base $(LP_POWER_DIR)/$(ECO_NAME)/power_report.json \
	  --level $(LP_POWER_DIR)/$(LP_NAME)/power_report.json --out $(LP_POWER_DIR)

# planted faults of release 1.1 that the reset simulation's RTL run must fail
# at its tag macro check after the sweep
XSIM_FAULTS_DIR = build/xsim_work/faults

.PHONY: reset-xsim-faults
reset-xsim-faults:
	status=0; \
	for patch in tests/faults/xsim/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  dir=$(XSIM_FAULTS_DIR)/$$name; \
	  $(MAKE) -s eco-src ECO_DIR=$$dir || exit 1; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$dir/src < $$patch || exit 1; \
	  $(PYTHON) scripts/reset_xsim.py --design $$dir/design.json --work $$dir/work > $$dir/reset_xsim.txt 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "tag entries wrong after the sweep" $$dir/reset_xsim.txt; then \
	    echo "reset-xsim-faults: $$name fails the sweep check"; \
	    grep -m 3 "XSIM wrong tag entry" $$dir/reset_xsim.txt; \
	  else \
	    echo "reset-xsim-faults: $$name passes the sweep check (exit $$code), see $$dir/reset_xsim.txt"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# where the standard-cell power of release 1.1 goes: the clock tree by unit
# gate, register banks, logic by unit and hold cells, in sign-off's recall
# window and in each window of the hand-off power report, which is made first
# unless the census folder holds one
CENSUS_BLOCK ?= $(ECO_BLOCK)
CENSUS_SIGNOFF ?= build/signoff/gully_stag_$(ECO_NAME)
CENSUS_LIMITS ?= signoff/gully_stag_lp.limits.toml
CENSUS_DIR ?= $(PROJECT_ROOT)/build/lp_census
CENSUS_DESIGN ?= $(ECO_DIR)/design.json

.PHONY: power-census
power-census:
	test -s $(ECO_DIR)/design.json || $(MAKE) eco-src
	test -s $(CENSUS_DIR)/power_report/power_report.json || \
	  $(MAKE) power-report BLOCK_DIR=$(CENSUS_BLOCK) OWN_DESIGN=$(CENSUS_DESIGN) \
	    POWER_WORK=$(CENSUS_DIR)/power_work REPORT_DIR=$(CENSUS_DIR)
	$(PYTHON) scripts/power_census.py --def $(CENSUS_BLOCK)/final.def --design $(CENSUS_DESIGN) \
	  --sdc $(FLOW_FUNC_SDC) --power-work $(CENSUS_DIR)/power_work \
	  --handoff-report $(CENSUS_DIR)/power_report/power_report.json --signoff $(CENSUS_SIGNOFF) \
	  --limits $(CENSUS_LIMITS) --work $(CENSUS_DIR)/census_work --out $(CENSUS_DIR)/census

# the four-state reset simulation of the low-power copy's RTL, which a
# planted fault (tests/faults/lp) must fail at its sweep check
.PHONY: lp-reset-xsim
lp-reset-xsim: lp-src
	$(PYTHON) scripts/reset_xsim.py --design $(LP_DIR)/design.json --work build/ownchecks/$(LP_NAME)/reset_xsim_rtl
