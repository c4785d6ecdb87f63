source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# extracted wires of the routed block at every corner
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

# the constraints are read afresh, so that port budgets count from the
# routed tree's mean arrival as sign-off's do, not from the tree stage's
source [file join [file dirname [info script]] flow_constraints.tcl]
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# cells as they stand, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper

# sign-off times an input port from a register of its own choice at the mean
# arrival and extracts afresh, which put such hold ends up to 6.3 ps below
# the flow's figure; each one under ECO_PORT_HOLD_MARGIN gets a delay cell
set delayed 0
foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_PORT_HOLD_MARGIN)] {
  insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_CELL) -load_pins [get_property $path endpoint] \
    -buffer_name port_hold -net_name port_hold_net
  incr delayed
}
puts "eco: $delayed input port hold ends given a delay cell"

# only new and resized cells move while they are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net whose pins changed or moved are routed afresh
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![regexp {^FILLER} $name]} {
    incr removed
  }
}
puts "eco: [llength $changed] new or resized cells, $removed removed, [dict size $nets] nets to route again"
global_route -end_incremental

# detailed route, as the stock stage calls it
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
