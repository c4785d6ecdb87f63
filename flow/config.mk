LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LAYOUT_DIR)/..)

export DESIGN_NAME = gully_stag
export DESIGN_NICKNAME = gully_stag
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# sources
# read once: a deferred value would run the reader at every reference
ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
endif
export VERILOG_FILES
export SDC_FILE = $(or $(FLOW_FUNC_SDC),$(PROJECT_ROOT)/constraints/gully_stag.func.sdc)

# libraries: LVT gives the flip-flops, clock buffers, ties and fill
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_256x34 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the fakerams ship no layout
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin; the platform resets this list, so it is overridden.
# The weak xp cells stay barred family by family, which leaves the HB delay
# cells to hold repair
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4*

# wire values, every stage
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/layer_rc.tcl

# floorplan: outline from the synthesized area, written by floorplan.py
export OUTLINE_FILE ?= $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk
-include $(OUTLINE_FILE)
export FOOTPRINT_TCL = $(LAYOUT_DIR)/pin_place.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/post_floorplan.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/bumps.tcl

# placement
export PLACE_DENSITY = 0.68
# port buffers in LVT, as the SLVT that repair would pick leaks and is rationed
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/post_global_place.tcl

# clock tree: the constraints are read again once the tree is built, and
# repair follows them; the stock flow drops SDC_FILE before this step
export FUNCTIONAL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(LAYOUT_DIR)/pre_cts.tcl
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/post_cts.tcl
export MACRO_CLOCK_LEAD = 50
export MACRO_CLOCK_GROUP_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# routing layers; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/pre_global_route.tcl

# repair and hold
# 12 ps, not 5: sign-off's own extraction read the worst hold end 0.5 ps under
# the flow's margin, and a top's flat timing reads hold inside a block some
# 5 ps worse than the block alone
export HOLD_SLACK_MARGIN = 12
export ECO_PORT_HOLD_MARGIN = 12
export ECO_PORT_HOLD_CELL = HB1xp67_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS ?= 0

# the compact outline: the die is the chip's slot of 120 x 175 um, and the
# bumps stand where the slot's map puts them
ifeq ($(FLOW_LEVEL),compact)
export BUMP_COLUMNS = 10 60 110
export BUMP_ROWS = 12.5 62.5 112.5 162.5
# the register block's decoded selects and the spare-cell clusters that a
# metal-only change draws on (Gully-STAG floorplan, section Spare cells)
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/pre_floorplan.tcl
export KEEP_NETS = u_csr.u_selects.sel_*
export SPARE_GRID = $(LAYOUT_DIR)/spare_grid.py
export SPARE_PITCH = 25.0
export SPARE_REACH = 25.0
export SPARE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
endif

# the low-power build: a tree of small buffers that aims at a 45 ps slew at
# the registers, under the 60 ps limit, with a BUFx4 at the root of each
# gated branch; the tree builder puts -root_buf at the head of every clock
# gate's branch, where a BUFx24 drove six registers in release 1.1. The
# macro clock groups keep their BUFx12f, since the macros' hold leans on them
ifeq ($(FLOW_LEVEL),lp)
export CTS_ARGS = -root_buf BUFx4_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30 -max_slew 45
endif
