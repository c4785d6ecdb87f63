HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export POST_FLOORPLAN_TCL = $(HERE)/../../../flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(HERE)/../../../flow/scan_stitch.tcl
