# the layout is built for both modes at once: with scan_en free the shift paths
# get hold repair and scan_en gets a buffer tree
unset_case_analysis [get_ports scan_en]

# scan_en is a constant in both signed-off modes and settles within a 10 ns
# shift cycle in test, so its own paths are kept out of setup at 1 GHz
set_false_path -setup -from [get_ports scan_en]

# scan flops replace the plain ones
set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
}

# cells that the hooks added or swapped take their supplies
global_connect
