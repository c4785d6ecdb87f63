# the functional constraints as the layout is timed once the tree exists:
# port budgets count from the registers' mean clock arrival of this tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# scan_en stays free, as after the floorplan, so that the shift paths get
# hold repair. It is a constant in both signed-off modes, and in test it
# settles within a shift cycle of 10 ns, so its own paths get no setup check
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
