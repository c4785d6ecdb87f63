# the macros of a unit hang on its register tree by a branch of their own: a
# group buffer beside the tap, and a buffer at each macro's clock pins. The
# tap is the net of the unit's tree that puts the macros MACRO_CLOCK_LEAD
# ahead of the registers, early enough for the macros' 50 ps hold at the
# fast corner and late enough for the paths into them. The group buffer
# keeps the long wire to the macros off the register tree
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lead $::env(MACRO_CLOCK_LEAD)
set group_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GROUP_BUFFER)]
set pin_buffer $::env(MACRO_CLOCK_BUFFER)
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set total [expr {$total + [late_arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

# nets of a unit's tree below its gate, through buffers only
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [get_nets [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    lappend found [get_full_name $net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![get_property $cell is_buffer]} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets [get_full_name [get_nets -of_objects $output]]
      }
    }
  }
  return $found
}

proc iterm_center {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# macro pins by the net they came from, one group a unit
set groups {}
foreach item $::macro_clock_pins {
  lassign $item inst_name pin_name net_name
  dict lappend groups $net_name [list $inst_name $pin_name]
}

set target [expr {[register_mean] - $lead}]
puts [format "macro clocks: registers at %.1f, macros aimed at %.1f" [expr {$target + $lead}] $target]

set index 0
dict for {root members} $groups {
  set taps {}
  foreach net_name [tree_nets $root] {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$driver_inst getLocation] x y
    lappend taps [list $net_name [late_arrival $driver] [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }

  # the branch: group buffer, its net, and a buffer at each macro
  set group_net [odb::dbNet_create $block macro_clock_$index]
  set group_buffer [odb::dbInst_create $block $group_master macro_clock_group_$index]
  [$group_buffer findITerm Y] connect $group_net
  set macros {}
  foreach member $members {
    lassign $member inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $group_net
    dict lappend macros $inst_name $pin_name
  }
  set sinks {}
  dict for {inst_name pin_names} $macros {
    set inst [$block findInst $inst_name]
    set loads [lmap pin_name $pin_names {get_pins $inst_name/$pin_name}]
    lassign [iterm_center [$inst findITerm [lindex $pin_names 0]]] x y
    set box [$inst getBBox]
    set outward [expr {abs($x - [$box xMin] / double($units)) < abs($x - [$box xMax] / double($units)) ? -2.0 : 2.0}]
    set buffer [insert_buffer -buffer_cell $pin_buffer -load_pins $loads -location [list [expr {$x + $outward}] $y] \
      -buffer_name macro_clock_buffer -net_name macro_clock_pin]
    set_dont_touch $buffer
    lappend sinks {*}$loads
  }

  # try taps, the nearest in arrival first; each try tells what the branch adds
  set added 60.0
  set tried {}
  set best {}
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    set choice {}
    set choice_cost 1e9
    foreach tap $taps {
      if {[lindex $tap 0] in $tried} continue
      set cost [expr {abs([lindex $tap 1] + $added - $target)}]
      if {$cost < $choice_cost} {
        set choice_cost $cost
        set choice $tap
      }
    }
    if {$choice eq {}} break
    lassign $choice net_name arrival x y
    lappend tried $net_name
    set input [$group_buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $net_name]
    $group_buffer setLocation [expr {round(($x + 1.0) * $units)}] [expr {round($y * $units)}]
    $group_buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set reached [expr {[tcl::mathop::+ {*}[lmap pin $sinks {late_arrival $pin}]] / [llength $sinks]}]
    set miss [expr {abs($reached - $target)}]
    if {$best eq {} || $miss < [lindex $best 1]} {
      set best [list $choice $miss]
    }
    set added [expr {$reached - $arrival}]
    if {$miss <= 10.0} break
  }
  lassign [lindex $best 0] net_name arrival x y
  set input [$group_buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $net_name]
  $group_buffer setLocation [expr {round(($x + 1.0) * $units)}] [expr {round($y * $units)}]
  set_dont_touch [get_cells macro_clock_group_$index]
  puts "macro clocks: [llength $members] pins on $root tapped at $net_name after [llength $tried] tries"
  incr index
}

estimate_parasitics -placement
set mean [register_mean]
foreach item $::macro_clock_pins {
  lassign $item inst_name pin_name
  set arrival [late_arrival [get_pins $inst_name/$pin_name]]
  puts [format "macro clocks: %-42s %4s at %.1f, %.1f ahead" $inst_name $pin_name $arrival [expr {$mean - $arrival}]]
}
