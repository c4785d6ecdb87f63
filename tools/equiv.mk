EQCHECK ?= $(shell command -v eqcheck)
EQUIV_PYTHON ?= $(FLOW_PYTHON)
EQUIV_TOP = gully_stag
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 300

design_list = $(shell $(EQUIV_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(PROJECT_ROOT)/design.json $(1))

EQUIV_VERILOG ?= $(or $(FLOW_VERILOG),$(addprefix $(PROJECT_ROOT)/,$(call design_list,files)))
EQUIV_NETLIST ?= $(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb.v
EQUIV_HINTS ?= $(FLOW_RESULTS)/1_2_yosys.hints
EQUIV_WORK ?= $(PROJECT_ROOT)/build/equiv/$(FLOW_VARIANT)

# scan: shift held off, and the chain outputs dropped from both sides
EQUIV_CONSTANTS = scan_en=0
EQUIV_SCAN_OUTPUTS = scan_out

.PHONY: equiv-place

# the placed netlist against the RTL, macros compared at their pins
equiv-place: flow-place-def
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv-place: no hints in $(EQUIV_HINTS); synthesis must write them"; exit 1; }
	rm -rf $(EQUIV_WORK)/in $(EQUIV_WORK)/out
	mkdir -p $(EQUIV_WORK)/in $(EQUIV_WORK)/out
	eval "$$($(call orfs_values,SLOW_LIB_FILES TAP_CELL_NAME))" && test -n "$$SLOW_LIB_FILES" && \
	cd -P $(EQUIV_WORK) && { $(GATESYN) ref --top $(EQUIV_TOP) $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) \
	  $(addprefix --blackbox ,$(call design_list,macros)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  -o in/reference.v --findings in/reference.findings $(EQUIV_VERILOG) > out/reference.log 2>&1 \
	  || { cat out/reference.log; exit 1; }; } && \
	$(EQUIV_PYTHON) $(PROJECT_ROOT)/tools/equiv_job.py --design $(PROJECT_ROOT)/design.json \
	  --top $(EQUIV_TOP) --reference in/reference.v --netlist $(EQUIV_NETLIST) --netlist-copy in/netlist.v \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  --lib $$SLOW_LIB_FILES --ignore-cell $$TAP_CELL_NAME --hints $(EQUIV_HINTS) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --output out --job job.yaml

# the budget ends the search and the time-out a hang, and only exit 0 passes
	cd -P $(EQUIV_WORK) && { timeout $$(($(EQUIV_BUDGET) + 120)) $(EQCHECK) --config job.yaml > out/eqcheck.txt 2>&1; \
	  status=$$?; grep -h 'Verdict:' out/eqcheck.txt || tail -n 20 out/eqcheck.txt; \
	  echo "equiv-place: exit $$status, report $(EQUIV_WORK)/out/report.json"; exit $$status; }
