# port budgets follow the tree, which exists only now
source [file join [file dirname [info script]] flow_constraints.tcl]

# macros back on the tree, ahead of the registers
source [file join [file dirname [info script]] macro_clock.tcl]

# timing repair of the tree stage, which the stock step skips
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
