set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# hooks run inside a procedure, so the edges the procedures below read are global
set ::die_left [expr {double([$die xMin]) / $units}]
set ::die_bottom [expr {double([$die yMin]) / $units}]
set ::die_right [expr {double([$die xMax]) / $units}]
set ::die_top [expr {double([$die yMax]) / $units}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}
lassign [master_size fakeram7_256x34] tag_width tag_height
lassign [master_size fakeram7_64x256] data_width data_height
lassign [master_size fakeregfile_64x64] check_width check_height
set channel 15.012
set stack_gap 0.096
set cluster_right [expr {$core_left + 4 * $tag_width + 2 * $channel}]
set cluster_bottom [expr {$core_top - 2 * $tag_height - $stack_gap}]
set column_top [expr {$core_bottom + 2 * $data_height + $stack_gap}]
set check_left [expr {$core_right - $data_width - $channel - $check_width}]

# ports by pattern, in bus order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    foreach name [lsort -dictionary $found] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# spreads the ports evenly from one end of an edge interval to the other,
# taking the layers in turn
proc place_edge {edge from to layers names} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  if {abs($pitch) * [llength $layers] < 0.128} {
    error "[lindex $names 0]: $count pins do not fit $edge from $from to $to"
  }
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list $::die_left $position] }
      east { set location [list $::die_right $position] }
      north { set location [list $position $::die_top] }
      south { set location [list $position $::die_bottom] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# l1 control, west, over the I tag macros on M6
set l1_control [ports l1_i_miss_* l1_i_fill_* l1_i_evict_* l1_i_inv_* \
  l1_d_miss_* l1_d_fill_* l1_d_evict_* l1_d_inv_*]
place_edge west [expr {$core_top - 1.0}] [expr {$cluster_bottom + 1.0}] {M6} $l1_control

# l1 recall lines, west below the tag cluster, word by word from the south
set recall_in {}
for {set word 0} {$word < 8} {incr word} {
  for {set bit [expr {64 * $word}]} {$bit < 64 * ($word + 1)} {incr bit} {
    lappend recall_in "l1_d_rcl_data\[$bit\]"
  }
  for {set bit [expr {8 * $word}]} {$bit < 8 * ($word + 1)} {incr bit} {
    lappend recall_in "l1_d_rcl_check\[$bit\]"
  }
}
lappend recall_in {*}[ports l1_d_rcl_tag* l1_d_rcl_dirty l1_d_rcl_valid l1_d_rcl_ready]
place_edge west [expr {$core_bottom + 1.0}] [expr {$cluster_bottom - 2.0}] {M4 M6} $recall_in

# l2 recall lines, east beside the recall column, only on M6 above the macros
set recall_out {}
for {set word 0} {$word < 8} {incr word} {
  for {set bit [expr {64 * $word}]} {$bit < 64 * ($word + 1)} {incr bit} {
    lappend recall_out "l2_rcl_data\[$bit\]"
  }
  for {set bit [expr {8 * $word}]} {$bit < 8 * ($word + 1)} {incr bit} {
    lappend recall_out "l2_rcl_check\[$bit\]"
  }
}
lappend recall_out {*}[ports l2_rcl_id* l2_rcl_uncorrectable l2_rcl_valid l2_rcl_ready]
place_edge east [expr {$core_bottom + 1.0}] [expr {$column_top - 1.0}] {M6} $recall_out

# l2 victims, completions, replays and the error rail, east above the column
set l2_control [ports l2_vic_valid l2_vic_ready l2_vic_addr* l2_vic_id* l2_vic_done_* \
  l2_replay_* l2_err_rail*]
place_edge east [expr {$column_top + 2.0}] [expr {$core_top - 1.0}] {M4 M6} $l2_control

# snoop channel, north beside the tag cluster
set snoop [ports snp_req_valid snp_req_ready snp_req_addr* snp_req_id* snp_rsp_*]
place_edge north [expr {$cluster_right + 2.0}] [expr {$core_right - 2.0}] {M5 M7} $snoop

# register port, clocks, resets and scan, south west of the check-bit macro
set south [ports scan_in* cfg_req cfg_we cfg_addr* cfg_wdata* clk_cfg rst_cfg_n \
  clk rst_n scan_en test_mode cfg_ack cfg_rdata* scan_out*]
place_edge south [expr {$core_left + 2.0}] [expr {$check_left - 2.0}] {M5 M7} $south

# every port must have a place
set placed [concat $l1_control $recall_in $recall_out $l2_control $snoop $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no side"
  }
}
