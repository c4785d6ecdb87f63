# port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# scan_en stays free, as after the floorplan, so that the shift paths get
# hold repair. It is a constant in both signed-off modes, and in test it
# settles within a shift cycle of 10 ns, so its own paths get no setup check
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# macros back on the tree, ahead of the registers
source [file join [file dirname [info script]] macro_clock.tcl]

# timing repair of the tree stage, which the stock step skips
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
