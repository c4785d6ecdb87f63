source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)

# extracted wires of the routed block at every corner
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] flow_constraints.tcl]
puts "eco: before the change"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# cells as they stand, fill aside
set start [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [$inst getName]]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# the cone file of the patched netlist
set registers {}
set cells {}
set sources {}
set handle [open $::env(ECO_CONES)]
foreach line [split [read $handle] \n] {
  switch [lindex $line 0] {
    register {
      lappend registers [lrange $line 1 end]
    }
    cell {
      lappend cells [lrange $line 1 end]
    }
    source {
      lappend sources [lrange $line 1 end]
    }
  }
}
close $handle
puts "eco: [llength $registers] registers, [llength $cells] logic cells, [llength $sources] nets read from the block"

remove_fillers
global_route -start_incremental

# new registers are scan flops, as the swap after the floorplan makes them
set new_registers {}
set changed_registers {}
foreach register $registers {
  lassign $register name master pins siblings outside
  if {[$block findInst $name] ne "NULL"} {
    lappend changed_registers $register
    continue
  }
  if {[llength $outside] > 0} {
    error "eco: new register $name feeds [llength $outside] cells outside the copied cones"
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive vt]} {
    error "eco: no scan twin for $name ($master)"
  }
  set twin [$db findMaster SDF${edge}${drive}_$vt]
  set inst [odb::dbInst_create $block $twin $name]
  lappend new_registers [list $inst $pins $siblings]
}

# patched nets: those read from the block map to its nets, the others are new
set net_map [dict create]
set touched [dict create]
set net_count 0
foreach source $sources {
  lassign $source net_name kind object pin
  if {$kind eq "pin"} {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      error "eco: $object, which drives $net_name, is not in the block"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_net_[incr net_count]]
      $iterm connect $net
    }
  } else {
    # an input port is read behind its buffer
    set net [[$block findBTerm $object] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  }
  dict set net_map $net_name $net
  dict set touched [$net getName] $net
}

proc eco_net {name} {
  global block net_map net_count touched
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create $block eco_net_[incr net_count]]
    dict set net_map $name $net
    dict set touched [$net getName] $net
  }
  return [dict get $net_map $name]
}

# cone cells under new names, since the block has cells of the same names
set new_cells {}
set cell_count 0
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_[incr cell_count]]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend new_cells $inst
}
foreach item $new_registers {
  lassign $item inst pins
  foreach {pin net_name} $pins {
    if {$pin in {D QN}} {
      [$inst findITerm $pin] connect [eco_net $net_name]
    }
  }
  lappend new_cells $inst
}

# changed registers take their data from the new cones
set dropped {}
foreach register $changed_registers {
  lassign $register name master pins
  set data [[$block findInst $name] findITerm D]
  lappend dropped [[$data getNet] getName]
  dict set touched [[$data getNet] getName] [$data getNet]
  $data disconnect
  $data connect [eco_net [dict get $pins D]]
}

# gates that fed only the old data inputs are swept, back to registers
set removed {}
while {[llength $dropped] > 0} {
  set dropped [lassign $dropped net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} [$master getName]] || [string first / [$driver getName]] >= 0} {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend dropped [$input getName]
      dict set touched [$input getName] $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched $net_name
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed] swept"

# first places: each new cell at the mean of the pins that it shares with
# placed cells or other new cells on nets of up to 16 pins, a few rounds
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
foreach inst $new_cells {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
proc eco_spread {cells} {
  global position
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $position $neighbour]} {
            lassign [dict get $position $neighbour] x y
          } elseif {[$neighbour isPlaced]} {
            lassign [eco_center $neighbour] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set position $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
}
eco_spread $new_cells
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_distance {a b} {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# clocks: the leaf net of the nearest register on the same clock, where a
# leaf takes at most six new sinks. Each new flop is then placed at that
# register, because flops left where their logic pulled them lay 30 to 45 um
# from their leaf, which raised the clock slew from 21.8 to 34.8 ps
set leaf_added [dict create]
foreach item $new_registers {
  lassign $item inst pins siblings
  set best NULL
  set found 0
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL" || ![dict exists $start $name]} {
      continue
    }
    set found 1
    set leaf [[[$sibling findITerm CLK] getNet] getName]
    if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= 6} {
      continue
    }
    if {$best eq "NULL" || [eco_distance $inst $sibling] < [eco_distance $inst $best]} {
      set best $sibling
    }
  }
  if {!$found} {
    error "eco: no register of the clock of [$inst getName] is in the block"
  }
  if {$best eq "NULL"} {
    error "eco: every leaf of the clock of [$inst getName] has taken six new sinks"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict incr leaf_added [$clock_net getName]
  dict set touched [$clock_net getName] $clock_net
  $inst setLocation {*}[$best getLocation]
  dict set position $inst [eco_center $best]
}

# the logic cells follow the flops to their new places
set new_logic [lmap inst $new_cells {expr {[string match eco_cell_* [$inst getName]] ? $inst : [continue]}}]
eco_spread $new_logic
foreach inst $new_logic {
  $inst setLocation {*}[dict get $position $inst]
}

# scan enable: the leaf net of the nearest scan flop
set scan_flops {}
foreach name [dict keys $start] {
  if {[string match SDF* [lindex [dict get $start $name] 0]]} {
    lappend scan_flops [$block findInst $name]
  }
}
foreach item $new_registers {
  set inst [lindex $item 0]
  set best [lindex $scan_flops 0]
  foreach flop $scan_flops {
    if {[eco_distance $inst $flop] < [eco_distance $inst $best]} {
      set best $flop
    }
  }
  set enable_net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  dict set touched [$enable_net getName] $enable_net
}

# scan chains: every new flop goes ahead of the nearest flop of a chain of
# the main clock, and the chains of that clock end within one flop of each other
set chains {}
set handle [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
  } elseif {[regexp {^\s+(\S+) (rise|fall)$} $line -> name edge]} {
    lset chains end 2 [concat [lindex $chains end 2] [list [list $name $edge]]]
  }
}
close $handle
set main_chains {}
set total [llength $new_registers]
foreach chain $chains {
  if {[lindex $chain 1] eq "clk"} {
    lappend main_chains [lindex $chain 0]
    incr total [llength [lindex $chain 2]]
  }
}
set base [expr {$total / [llength $main_chains]}]
set longer [expr {$total % [llength $main_chains]}]
set at_top 0
foreach chain $chains {
  if {[lindex $chain 1] eq "clk" && [llength [lindex $chain 2]] > $base} {
    incr at_top
  }
}
set link_ends {}
foreach item $new_registers {
  set inst [lindex $item 0]
  lappend link_ends [$inst findITerm D] [$inst findITerm SI]
  set best {}
  foreach position [lsearch -all -index 1 $chains clk] {
    set flops [lindex $chains $position 2]
    set length [llength $flops]
    if {$length > $base || ($length == $base && $at_top >= $longer)} {
      continue
    }
    for {set place 1} {$place < $length} {incr place} {
      set flop [$block findInst [lindex $flops $place 0]]
      set distance [eco_distance $inst $flop]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $position $place $flop]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain can take [$inst getName]"
  }
  lassign $best distance position place flop
  if {[llength [lindex $chains $position 2]] == $base} {
    incr at_top
  }
  set scan_in [$flop findITerm SI]
  lappend link_ends $scan_in
  set before [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $before
  $scan_in connect [[$inst findITerm QN] getNet]
  dict set touched [$before getName] $before
  lset chains $position 2 [linsert [lindex $chains $position 2] $place [list [$inst getName] rise]]
}
set handle [open $::env(ECO_CHAINS_OUT) w]
foreach chain $chains {
  lassign $chain index clock flops
  puts $handle "chain $index $clock [llength $flops]"
  foreach flop $flops {
    puts $handle "  [lindex $flop 0] [lindex $flop 1]"
  }
}
close $handle

# start cells that left their places, after each step that may move cells
proc eco_check_moved {step} {
  global block start
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
      lappend moved "$name ([$inst getPlacementStatus])"
    }
  }
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells moved in $step: [lrange $moved 0 9]"
  }
}

# every start cell is locked while new cells are placed and repaired
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
eco_check_moved "the first legalization"

# repair of the new paths; no start cell may change
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: after the change"
report_worst_slack -max
report_worst_slack -min
repair_design
eco_check_moved "the design repair"
repair_timing -setup -skip_last_gasp -skip_cell_moves -setup_margin 0
eco_check_moved "the setup repair"
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
eco_check_moved "the hold repair"

foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

# sign-off's extraction read a new scan link 5.6 ps under the hold slack that
# this repair saw on estimated wires, so the data and scan inputs of the new
# flops and of the flops behind them get a delay cell under 18 ps
set link_margin 18
set delayed 0
foreach iterm $link_ends {
  set pin [sta::db_to_sta_pin $iterm]
  if {[llength [find_timing_paths -to $pin -path_delay min -slack_max $link_margin]] > 0} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco_link_hold \
      -net_name eco_link_hold_net
    incr delayed
  }
}
puts "eco: $delayed new links given a delay cell"
detailed_placement
eco_check_moved "the second legalization"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed are routed again
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      puts "eco: $name moved from $location to [$inst getLocation], [$inst getPlacementStatus]"
    }
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved, $rerouted nets to route again"
set handle [open $::env(ECO_RECORD) w]
puts $handle "cells_added $added"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "nets_routed_again $rerouted"
foreach name $removed {
  puts $handle "removed $name"
}
close $handle
if {$moved > 0} {
  error "eco: $moved start cells moved"
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
