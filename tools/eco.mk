# release 1.1: a functional ECO on the routed block of ECO_FROM. The patched
# copy is synthesized by the project's own script into FLOW_VARIANT, whose
# routed database then starts as a copy of ECO_FROM's
ECO_VERILOG = $(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/build/$(ECO_NAME)/design.json 2>/dev/null))
ECO_BLOCK_DIR ?= $(PROJECT_ROOT)/build/gully_stag_$(ECO_NAME)

.PHONY: eco-synth eco-cones eco-flow eco-publish

eco-synth: eco-src
	$(MAKE) flow-synth FLOW_VERILOG="$(ECO_VERILOG)"

# the fan-in cones of the registers in eco/registers.txt, found in the
# patched netlist by a session of its own
ECO_CONES = $(FLOW_OBJECTS)/eco_cones.txt
eco-cones:
	test -f $(FLOW_RESULTS)/1_2_yosys.v
	rm -f $(ECO_CONES)
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_cones.tcl RUN_LOG_NAME_STEM=6_eco_cones \
	  ECO_REGISTERS=$(PROJECT_ROOT)/eco/registers.txt ECO_CONES=$(ECO_CONES)
	test -s $(ECO_CONES)

# the ECO on the routed block of ECO_FROM, written as 6_1_fill.odb of
# FLOW_VARIANT, with the final report and GDS made afresh
eco-flow: eco-cones
	test "$(ECO_FROM)" != "$(FLOW_VARIANT)"
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_OBJECTS)
	cp -p $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/gully_stag.bumps.toml $(FLOW_RESULTS)/
	cp -p $(ECO_RESULTS)/scan_chains.txt $(FLOW_OBJECTS)/scan_chains_start.txt
	cp -p $(FLOW_WORK)/objects/asap7/gully_stag/$(ECO_FROM)/outline.mk $(FLOW_OBJECTS)/
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/scan_chains.txt $(FLOW_REPORTS)/eco_record.txt
	$(ORFS_AFTER_SYNTHESIS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_eco_function \
	  ECO_SOURCE=6_final.odb ECO_SPEF=6_final.spef ECO_OUTPUT=6_1_fill ECO_CONES=$(ECO_CONES) \
	  ECO_CHAINS_IN=$(FLOW_OBJECTS)/scan_chains_start.txt ECO_CHAINS_OUT=$(FLOW_RESULTS)/scan_chains.txt \
	  ECO_RECORD=$(FLOW_REPORTS)/eco_record.txt
	test -f $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS_AFTER_SYNTHESIS) do-6_report do-gds

# the files that the ECO's sign-off configuration names
eco-publish:
	$(MAKE) flow-publish BLOCK_DIR=$(ECO_BLOCK_DIR)
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_BLOCK_DIR)/scan_chains.txt
	cp $(FLOW_REPORTS)/eco_record.txt $(ECO_BLOCK_DIR)/eco_record.txt
