HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(HERE)/../../../flow/scan_swap.tcl
