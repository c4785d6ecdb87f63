proc scan_clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {
        set input CLK
      }
      BUF* - HB* - CKBUF* {
        set input A
      }
      INV* - CKINV* {
        set input A
        incr inversions
      }
      default {
        return {}
      }
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc scan_port_xy {bterm micron} {
  set box [$bterm getBBox]
  if {[$box xMin] == [$box xMax] && [$box yMin] == [$box yMax]} {
    return {}
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# serpentine in bands from the south edge up
proc scan_serpentine {flops from_right} {
  if {[llength $flops] <= 1} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands [expr {max(1, int(round(sqrt([llength $flops] * $height / (3.0 * $width)))))}]
  set band_height [expr {$height / $bands + 1e-6}]
  set keyed {}
  foreach flop $flops {
    set band [expr {min($bands - 1, int(([lindex $flop 2] - $bottom) / $band_height))}]
    set x [lindex $flop 1]
    if {($band % 2 == 1) != $from_right} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc scan_remove_dead_driver {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        return
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input_net NULL
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set input_net [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_plan $::env(SCAN_CHAINS)
} else {
  set chain_plan {clk 15 clk_cfg 1}
}

# scan flops by clock
array unset by_clock
set unplaced 0
set untraced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root {}
  if {$clock_net ne "NULL"} {
    set root [scan_clock_root $clock_net]
  }
  if {$root eq {}} {
    lappend untraced [$inst getName]
    continue
  }
  lassign $root port inversions
  set falling [expr {($edge eq "L") != ($inversions % 2 == 1)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  lappend by_clock($port) [list $inst $x $y $falling]
}
if {$unplaced > 0} {
  error "scan stitch: $unplaced scan flops are not placed; stitch after global placement"
}
if {[llength $untraced] > 0} {
  error "scan stitch: no clock port found for [llength $untraced] scan flops, first [lindex $untraced 0]"
}
set planned_clocks [dict keys $chain_plan]
foreach port [array names by_clock] {
  if {$port ni $planned_clocks} {
    error "scan stitch: [llength $by_clock($port)] scan flops on clock $port, which has no chain"
  }
}

set chains {}
set first_chain 0
foreach {clock count} $chain_plan {
  if {![info exists by_clock($clock)]} {
    error "scan stitch: no scan flop on clock $clock"
  }
  set flops $by_clock($clock)
  set total [llength $flops]
  if {$total < $count} {
    error "scan stitch: $total scan flops on $clock for $count chains"
  }

  # lengths within one flop of each other
  set sizes {}
  for {set k 0} {$k < $count} {incr k} {
    lappend sizes [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
  }

  # regions in columns by x and rows by y, shaped like the cloud of flops
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set aspect [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns 1
  set best 1e9
  for {set c 1} {$c <= $count} {incr c} {
    if {$count % $c != 0} {
      continue
    }
    set rows [expr {$count / $c}]
    set miss [expr {abs(log(double($c) / $rows) - log($aspect))}]
    if {$miss < $best} {
      set best $miss
      set columns $c
    }
  }
  set rows [expr {$count / $columns}]

  set regions {}
  set flops [lsort -real -index 1 $flops]
  set start 0
  for {set c 0} {$c < $columns} {incr c} {
    set column_sizes [lrange $sizes [expr {$c * $rows}] [expr {$c * $rows + $rows - 1}]]
    set column_total [tcl::mathop::+ {*}$column_sizes]
    set column [lsort -real -index 2 [lrange $flops $start [expr {$start + $column_total - 1}]]]
    incr start $column_total
    set row_start 0
    foreach size $column_sizes {
      lappend regions [lrange $column $row_start [expr {$row_start + $size - 1}]]
      incr row_start $size
    }
  }

  # pair regions with the scan ports from west to east
  set indexes {}
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$first_chain + $k}]
    set port [scan_port_xy [$block findBTerm "scan_in\[$index\]"] $micron]
    lappend indexes [list $index [expr {$port eq {} ? $index : [lindex $port 0]}]]
  }
  set indexes [lmap item [lsort -real -index 1 $indexes] {lindex $item 0}]

  foreach region $regions index $indexes {
    set center [expr {[tcl::mathop::+ {*}[lmap flop $region {lindex $flop 1}]] / [llength $region]}]
    set port [scan_port_xy [$block findBTerm "scan_in\[$index\]"] $micron]
    set from_right [expr {$port ne {} && [lindex $port 0] > $center}]

    # falling-edge flops shift first so that no bit passes two stages in one cycle
    set falling {}
    set rising {}
    foreach flop $region {
      if {[lindex $flop 3]} {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }

    # up the half nearer the port and down the other, so that both ends lie south
    set rising [lsort -real -index 1 $rising]
    set half [expr {([llength $rising] + 1) / 2}]
    set west [lrange $rising 0 [expr {$half - 1}]]
    set east [lrange $rising $half end]
    if {$from_right} {
      set rising [concat [scan_serpentine $east 1] [lreverse [scan_serpentine $west 1]]]
    } else {
      set rising [concat [scan_serpentine $west 0] [lreverse [scan_serpentine $east 0]]]
    }
    set order [concat [scan_serpentine $falling $from_right] $rising]
    lappend chains [list $index $clock $order]
  }
  incr first_chain $count
}

# stitch
set report_lines {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set wire 0.0
  set previous [scan_port_xy $scan_in $micron]
  if {$previous ne {}} {
    set previous [list {} {*}$previous]
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    scan_connect [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $net
    }
    if {$previous ne {}} {
      set wire [expr {$wire + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    set previous $flop
  }

  set port [scan_port_xy $scan_out $micron]
  if {$port ne {}} {
    set wire [expr {$wire + abs([lindex $port 0] - [lindex $previous 1]) + abs([lindex $port 1] - [lindex $previous 2])}]
  }

  # the RTL ties scan_out low, and that driver goes
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    scan_remove_dead_driver $old_net
  }
  $scan_out connect $net
  lappend report_lines [list $index $clock [llength $order] [format %.0f $wire] $order]
}

# chain list for the shift simulation and the target check
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set chain_file $::env(SCAN_CHAIN_REPORT)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
  set chain_file scan_chains.txt
}
set handle [open $chain_file w]
foreach line $report_lines {
  lassign $line index clock length wire order
  puts $handle "chain $index $clock $length"
  foreach flop $order {
    puts $handle "  [[lindex $flop 0] getName] [expr {[lindex $flop 3] ? {fall} : {rise}}]"
  }
}
close $handle

puts "scan stitch: chain clock flops wire_um"
foreach line $report_lines {
  puts "scan stitch: [format {%5d %-8s %6d %8d} {*}[lrange $line 0 3]]"
}
puts "scan stitch: chain list $chain_file"

if {![info exists ::env(SCAN_EN_TREE)] || $::env(SCAN_EN_TREE)} {
  source [file join [file dirname [info script]] scan_en_tree.tcl]
}
