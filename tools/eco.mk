# release 1.1: a functional ECO on the routed block of ECO_FROM. The patched
# copy is synthesized by the project's own script into FLOW_VARIANT, whose
# routed database then starts as a copy of ECO_FROM's
ECO_VERILOG = $(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/build/$(ECO_NAME)/design.json 2>/dev/null))
ECO_BLOCK_DIR ?= $(PROJECT_ROOT)/build/gully_stag_$(ECO_NAME)

.PHONY: eco-synth eco-flow eco-publish

eco-synth: eco-src
	$(MAKE) flow-synth FLOW_VERILOG="$(ECO_VERILOG)"
