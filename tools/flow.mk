PROJECT_ROOT ?= $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG := $(PROJECT_ROOT)/flow/config.mk
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_PYTHON ?= python3
FLOW_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/gully_stag.func.sdc
# a level laid out in a slot of the chip passes --slot WIDTH HEIGHT
FLOORPLAN_ARGS ?=

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/gully_stag/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/gully_stag/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/gully_stag/$(FLOW_VARIANT)

# the stock flow's makefile runs serially: under a parallel make it finds no
# rule for the floorplan's constraint file
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYPNR) REPAIR_HOOK=$(PROJECT_ROOT)/tools/repair_hold.tcl \
  FLOW_FUNC_SDC=$(FLOW_FUNC_SDC) \
  $(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)")

# synthesis is not the flow's yosys step, so make must not try to remake it
ORFS_AFTER_SYNTHESIS = $(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# the stock flow's values, read in one call as NAME="value" lines for the shell
orfs_values = $(ORFS) $(addprefix print-,$(1)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p'

# gatesyn settings: slow corner, LVT and SLVT, LVT flip-flops and clock gates
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* *DFF*_SL ICG*_SL DHL* DLL*
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS = 4
SYNTH_EFFORT ?= medium

FLOW_SOURCES = $(or $(FLOW_VERILOG),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))

.PHONY: flow-synth flow-outline flow-floorplan flow-place flow-place-check flow-place-def \
  flow-place-report flow-place-image flow-clean flow-check-func flow-check-shift \
  flow-cts flow-grt flow-route flow-finish flow-report flow-publish flow-image flow-eco handoff-views flow-power-estimate \
  flow-all

flow-synth: $(FLOW_RESULTS)/1_2_yosys.v

# recipes with a pipe fail where their first command fails
$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OBJECTS)/outline.mk flow-place-image: SHELL = /bin/bash
$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OBJECTS)/outline.mk flow-place-image: .SHELLFLAGS = -o pipefail -c

# synthesis is redone when the content of its inputs or its settings
# change, not their dates: the digest file is rewritten only when the digest differs
SYNTH_INPUTS = $(FLOW_SOURCES) $(FLOW_FUNC_SDC) $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS) $(SYNTH_EFFORT)
SYNTH_DIGEST = $(FLOW_OBJECTS)/synth_inputs.sha256
$(shell mkdir -p $(FLOW_OBJECTS) && { cat $(SYNTH_INPUTS); echo '$(SYNTH_SETTINGS)'; } | sha256sum > $(SYNTH_DIGEST).new && \
  (cmp -s $(SYNTH_DIGEST).new $(SYNTH_DIGEST) || mv $(SYNTH_DIGEST).new $(SYNTH_DIGEST)))

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIGEST)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	eval "$$($(call orfs_values,SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS VERILOG_FILES))" && \
	DESIGN_NAME=gully_stag RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIB_FILES="$$SLOW_LIB_FILES" SYNTH_LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	VERILOG_FILES="$$VERILOG_FILES" SDC_FILE=$(FLOW_FUNC_SDC) \
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl 2>&1 | tee $(FLOW_LOGS)/1_2_yosys.log
	cp $(FLOW_FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

flow-outline: $(FLOW_OBJECTS)/outline.mk

$(FLOW_OBJECTS)/outline.mk: $(FLOW_RESULTS)/1_2_yosys.v $(PROJECT_ROOT)/flow/floorplan.py
	mkdir -p $(FLOW_OBJECTS)
	eval "$$($(call orfs_values,SC_LEF ADDITIONAL_LEFS))" && \
	$(FLOW_PYTHON) $(PROJECT_ROOT)/flow/floorplan.py --netlist $< --lef $$SC_LEF $$ADDITIONAL_LEFS \
	  $(FLOORPLAN_ARGS) --output $@ --record $(FLOW_REPORTS)/outline.json

flow-floorplan: flow-outline
	$(ORFS_AFTER_SYNTHESIS) floorplan

flow-place: flow-outline
	$(ORFS_AFTER_SYNTHESIS) place

# the placed design against the constraints of each mode: unmatched queries,
# unused exceptions, unconstrained endpoints, placement, macros and supplies
FLOW_CHECK_STAGE ?= 3_place

flow-place-check: flow-check-func flow-check-shift

flow-check-func flow-check-shift: flow-check-%: flow-place
	rm -f $(FLOW_REPORTS)/check_$(FLOW_CHECK_STAGE)_$*.txt
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_$(FLOW_CHECK_STAGE)_$* CHECK_STAGE=$(FLOW_CHECK_STAGE) \
	  CHECK_SDC=$(if $(filter func,$*),$(FLOW_FUNC_SDC),$(PROJECT_ROOT)/constraints/gully_stag.$*.sdc) \
	  CHECK_REPORT=$(FLOW_REPORTS)/check_$(FLOW_CHECK_STAGE)_$*.txt
	test -f $(FLOW_REPORTS)/check_$(FLOW_CHECK_STAGE)_$*.txt
	! grep -q . $(FLOW_REPORTS)/check_$(FLOW_CHECK_STAGE)_$*.txt

# figures of the placed design in functional mode: area, threshold mix,
# slack, worst paths and the congestion of a trial global route
flow-place-report: flow-place
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_$(FLOW_CHECK_STAGE) REPORT_STAGE=$(FLOW_CHECK_STAGE) \
	  REPORT_TREE=$(if $(filter 1_% 2_% 3_%,$(FLOW_CHECK_STAGE)),0,1) \
	  REPORT_SDC=$(FLOW_FUNC_SDC) \
	  REPORT_HOOK=$(PROJECT_ROOT)/tools/report_failing.tcl

# DEF and netlist of the placed design, for sign-off's early check, pictures
# and equivalence, and the floorplan's DEF to compare it with; the stock rule
# writes them only where they are missing
flow-place-def: flow-place
	rm -f $(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb.def $(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb.v \
	  $(FLOW_RESULTS)/2_floorplan.odb.def
	$(ORFS_AFTER_SYNTHESIS) $(FLOW_CHECK_STAGE).odb.def $(FLOW_CHECK_STAGE).odb.v 2_floorplan.odb.def

# the router draws no picture, so openroad reads the DEF
IMAGE_RESOLUTION ?= 0.1
flow-place-image: flow-place-def
	eval "$$($(call orfs_values,PLATFORM_DIR SC_LEF ADDITIONAL_LEFS))" && \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$PLATFORM_DIR SC_LEF="$$SC_LEF" \
	ADDITIONAL_LEFS="$$ADDITIONAL_LEFS" IMAGE_DEF=$(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb.def \
	IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_FILE=$(FLOW_REPORTS)/$(FLOW_CHECK_STAGE).png \
	$(OPENROAD) -exit $(PROJECT_ROOT)/flow/layout_image.tcl

# standard-cell power of a placed or tree stage at the typical corner, on
# placement parasitics, with the pin activity of a signed-off run of the same
# function (sign-off's activity/activity.tcl)
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_ACTIVITY ?=
ESTIMATE_PERIOD_NS ?= 1.0
flow-power-estimate:
	test -f $(FLOW_RESULTS)/$(ESTIMATE_STAGE).odb
	test -s "$(ESTIMATE_ACTIVITY)"
	rm -f $(FLOW_REPORTS)/power_estimate_$(ESTIMATE_STAGE).txt
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/power_estimate.tcl \
	  RUN_LOG_NAME_STEM=power_estimate_$(ESTIMATE_STAGE) ESTIMATE_STAGE=$(ESTIMATE_STAGE) \
	  ESTIMATE_ACTIVITY=$(abspath $(ESTIMATE_ACTIVITY)) ESTIMATE_PERIOD_NS=$(ESTIMATE_PERIOD_NS) \
	  ESTIMATE_SDC=$(FLOW_FUNC_SDC)
	test -s $(FLOW_REPORTS)/power_estimate_$(ESTIMATE_STAGE).txt

# later stages, each from the database of the one before
flow-cts: flow-outline
	$(ORFS_AFTER_SYNTHESIS) cts

flow-grt: flow-cts
	$(ORFS_AFTER_SYNTHESIS) grt

flow-route: flow-grt
	$(ORFS_AFTER_SYNTHESIS) route

# fill, the final database, DEF and netlist, extraction and the merged GDS
flow-finish: flow-route
	$(ORFS_AFTER_SYNTHESIS) finish

# the targets below read a finished variant and never remake it, since an
# ECO variant has no earlier stages to make it from

# figures of a routed stage: slack at each corner on extracted wires, clock
# tree, cells, wire and router checks
FLOW_REPORT_STAGE ?= 6_final
flow-report:
	test -f $(FLOW_RESULTS)/$(FLOW_REPORT_STAGE).odb
	rm -f $(FLOW_REPORTS)/summary_$(FLOW_REPORT_STAGE).txt
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_route.tcl \
	  RUN_LOG_NAME_STEM=report_$(FLOW_REPORT_STAGE) REPORT_STAGE=$(FLOW_REPORT_STAGE)
	test -s $(FLOW_REPORTS)/summary_$(FLOW_REPORT_STAGE).txt

# the files that the sign-off configuration names, and the bump feed points
BLOCK_DIR ?= $(PROJECT_ROOT)/build/gully_stag
flow-publish:
	test -f $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(BLOCK_DIR)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(BLOCK_DIR)/synth.v
	cp $(FLOW_RESULTS)/6_final.def $(BLOCK_DIR)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(BLOCK_DIR)/final.gds
	cp $(FLOW_RESULTS)/gully_stag.bumps.toml $(BLOCK_DIR)/gully_stag.bumps.toml
	echo "$(FLOW_VARIANT)" > $(BLOCK_DIR)/variant.txt

# the README picture of the routed block
FINAL_IMAGE ?= $(PROJECT_ROOT)/doc/layout.png
FINAL_IMAGE_RESOLUTION ?= 0.5
flow-image:
	test -f $(FLOW_RESULTS)/6_final.def
	eval "$$($(call orfs_values,PLATFORM_DIR SC_LEF ADDITIONAL_LEFS))" && \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$PLATFORM_DIR SC_LEF="$$SC_LEF" \
	ADDITIONAL_LEFS="$$ADDITIONAL_LEFS" IMAGE_DEF=$(FLOW_RESULTS)/6_final.def \
	IMAGE_RESOLUTION=$(FINAL_IMAGE_RESOLUTION) IMAGE_FILE=$(FINAL_IMAGE) \
	$(OPENROAD) -exit $(PROJECT_ROOT)/flow/layout_image.tcl
	test -s $(FINAL_IMAGE)

# an ECO on the routed database of ECO_FROM, written as 6_1_fill.odb of
# FLOW_VARIANT, which then gets the final report and GDS afresh
ECO_FROM ?= route1
ECO_RESULTS = $(FLOW_WORK)/results/asap7/gully_stag/$(ECO_FROM)
flow-eco:
	test "$(ECO_FROM)" != "$(FLOW_VARIANT)"
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_OBJECTS)
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/6_final.odb \
	  $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/gully_stag.bumps.toml \
	  $(ECO_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/
	cp -p $(FLOW_WORK)/objects/asap7/gully_stag/$(ECO_FROM)/outline.mk $(FLOW_OBJECTS)/
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=6_final.odb ECO_SPEF=6_final.spef ECO_OUTPUT=6_1_fill
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS_AFTER_SYNTHESIS) do-6_report do-gds

# the whole layout from synthesis: the flow, its ECO stage, which changes
# nothing where nothing misses, and the files that sign-off reads
flow-all: flow-finish
	$(MAKE) flow-eco ECO_FROM=$(FLOW_VARIANT) FLOW_VARIANT=$(FLOW_VARIANT)_eco
	$(MAKE) flow-publish FLOW_VARIANT=$(FLOW_VARIANT)_eco

# hand-off views of the routed block: abstract, Liberty at each corner, the
# scan-inserted netlist, SPEF, each mode's constraints as built and the pin order
HANDOFF_DIR ?= $(BLOCK_DIR)/handoff
handoff-views:
	test -f $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(FLOW_FUNC_SDC) \
	  > $(FLOW_OBJECTS)/gully_stag.func.views.sdc
	for corner in slow typical fast; do \
	  $(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) \
	    VIEW_SDC=$(FLOW_OBJECTS)/gully_stag.func.views.sdc VIEW_OUTPUTS=liberty || exit 1; \
	done
	for mode in func shift; do \
	  outputs=sdc; sdc=$(PROJECT_ROOT)/constraints/gully_stag.$$mode.sdc; \
	  test $$mode = func && outputs="sdc lef pins" && sdc=$(FLOW_FUNC_SDC); \
	  $(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$mode VIEW_CORNER=flow VIEW_DIR=$(HANDOFF_DIR) VIEW_MODE=$$mode \
	    VIEW_SDC=$$sdc \
	    VIEW_OUTPUTS="$$outputs" || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/gully_stag.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/gully_stag.spef
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/gully_stag.gds
	cp $(FLOW_RESULTS)/gully_stag.bumps.toml $(HANDOFF_DIR)/gully_stag.bumps.toml

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_OBJECTS)
