# port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# scan_en stays free, as after the floorplan
unset_case_analysis [get_ports scan_en]

# timing repair of the tree stage, which the stock step skips
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
