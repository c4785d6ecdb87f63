proc scan_en_split {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_en_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_en_split [lrange $sorted $half end] $limit]]
}

proc scan_en_place {block inst x y} {
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# buffer levels up to a single top buffer, whose input is returned
proc scan_en_build {block sinks limit master prefix keep} {
  set level 0
  while {1} {
    set next {}
    set group_index 0
    foreach group [scan_en_split $sinks $limit] {
      set name ${prefix}_${level}_$group_index
      # an instance and a net of one name make the written netlist unreadable
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      scan_en_place $block $buffer $x $y
      if {$keep} {
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr group_index
    }
    set sinks $next
    incr level
    if {[llength $sinks] == 1} {
      return [list [lindex $sinks 0 0] $level]
    }
  }
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

if {[info exists ::env(SCAN_EN_MAX_FANOUT)]} {
  set limit $::env(SCAN_EN_MAX_FANOUT)
} else {
  set limit 24
}
set keep [expr {[info exists ::env(SCAN_EN_DONT_TOUCH)] && $::env(SCAN_EN_DONT_TOUCH)}]

# the buffer takes the threshold voltage of the scan flops unless one is named
if {[info exists ::env(SCAN_EN_BUFFER)]} {
  set buffer_name $::env(SCAN_EN_BUFFER)
} else {
  set buffer_name ""
  foreach inst [$block getInsts] {
    if {[regexp {^SDF.*(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix]} {
      set buffer_name BUFx4f$suffix
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster $buffer_name]
regsub {^BUFx4f} $buffer_name INVx2 inverter_name
set inverter_master [[ord::get_db] findMaster $inverter_name]
if {$buffer_master eq "NULL" || $inverter_master eq "NULL"} {
  error "scan_en tree: no master $buffer_name or $inverter_name"
}

# loads below any buffers and inverters already on scan_en, with their polarity
set leaves {}
set old_cells {}
set old_nets {}
set stack [list [list $port_net 0]]
while {[llength $stack] > 0} {
  lassign [lindex $stack end] net parity
  set stack [lrange $stack 0 end-1]
  if {$net ne $port_net} {
    if {[$net getBTermCount] > 0} {
      error "scan_en tree: net [$net getName] below scan_en reaches a port"
    }
    lappend old_nets $net
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend old_cells $inst
      set inverting [string match INV* $master]
      lappend stack [list [[$inst findITerm Y] getNet] [expr {$parity ^ $inverting}]]
    } else {
      set box [$inst getBBox]
      lappend leaves [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $parity]
    }
  }
}

foreach leaf $leaves {
  [lindex $leaf 0] disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

set true_sinks {}
set inverted_sinks {}
foreach leaf $leaves {
  if {[lindex $leaf 3]} {
    lappend inverted_sinks [lrange $leaf 0 2]
  } else {
    lappend true_sinks [lrange $leaf 0 2]
  }
}

set levels 0
if {[llength $true_sinks] > 0} {
  lassign [scan_en_build $block $true_sinks $limit $buffer_master scan_en_tree $keep] root levels
  $root connect $port_net
}

# loads that want scan_en inverted hang below one inverter
if {[llength $inverted_sinks] > 0} {
  set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
  set inverted_net [odb::dbNet_create $block scan_en_inverted]
  [$inverter findITerm Y] connect $inverted_net
  lassign [scan_en_build $block $inverted_sinks $limit $buffer_master scan_en_inverted_tree $keep] root inverted_levels
  $root connect $inverted_net
  [$inverter findITerm A] connect $port_net
  set x [expr {[tcl::mathop::+ {*}[lmap sink $inverted_sinks {lindex $sink 1}]] / [llength $inverted_sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $inverted_sinks {lindex $sink 2}]] / [llength $inverted_sinks]}]
  scan_en_place $block $inverter $x $y
}

puts "scan_en tree: [llength $leaves] loads ([llength $inverted_sinks] inverted), [llength $old_cells] cells replaced, $levels levels of $buffer_name, at most $limit loads a net"
