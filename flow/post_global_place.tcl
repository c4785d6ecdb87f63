# chains are stitched by location once the cells have places
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
}

# cells that the hooks added take their supplies
global_connect
