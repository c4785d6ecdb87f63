set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $units}]
set bottom [expr {double([$core yMin]) / $units}]
set right [expr {double([$core xMax]) / $units}]
set top [expr {double([$core yMax]) / $units}]

# channels in front of macro pins; rows narrower than 14 um get no taps
set channel 15.012

# stacked macros stand apart by ten M4 tracks, since the lowest pin of the
# upper one (0.048 um above its edge) breaks M4 spacing to the lower one's
# obstruction when they abut; the rows' halo keeps the gap free of cells
set stack_gap 0.096

proc place_memory {inst x y orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# find the macros
set tags {}
set data {}
set checks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram7_256x34 {
      if {![regexp {tag_side_([id])[./]u_way_([0-3])[./]} [$inst getName] -> side way]} {
        error "tag macro [$inst getName] does not name its side and way"
      }
      dict set tags $side $way $inst
    }
    fakeram7_64x256 { lappend data $inst }
    fakeregfile_64x64 { lappend checks $inst }
  }
}
if {[dict size $tags] != 2 || [llength $data] != 2 || [llength $checks] != 1} {
  error "expected 8 tag macros, 2 recall data macros and 1 check-bit macro"
}

# tag cluster, north-west: a pair column a side, I west of D, backs abutting.
# in each pair ways 0 and 1 are the top row and 2 and 3 the bottom row, and
# the left macro is mirrored so that both face the channel between them
set tag_master [[dict get $tags i 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $units}]
set tag_height [expr {double([$tag_master getHeight]) / $units}]
set pair_width [expr {2 * $tag_width + $channel}]
foreach side {i d} column {0 1} {
  set x [expr {$left + $column * $pair_width}]
  foreach {way row} {0 0 1 0 2 1 3 1} {
    set y [expr {$top - ($row + 1) * $tag_height - $row * $stack_gap}]
    if {$way % 2 == 0} {
      place_memory [dict get $tags $side $way] $x $y MY
    } else {
      place_memory [dict get $tags $side $way] [expr {$x + $tag_width + $channel}] $y R0
    }
  }
}

# recall column, south-east: data macros stacked with their pins facing west,
# words 0 to 3 at the bottom
set data_master [[lindex $data 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $units}]
set data_height [expr {double([$data_master getHeight]) / $units}]
set column_x [expr {$right - $data_width}]
foreach inst $data {
  if {[string match *data_low* [$inst getName]]} {
    set row 0
  } elseif {[string match *data_high* [$inst getName]]} {
    set row 1
  } else {
    error "recall data macro [$inst getName] is neither the low nor the high half"
  }
  place_memory $inst $column_x [expr {$bottom + $row * ($data_height + $stack_gap)}] R0
}

# check bits across the recall channel, pins facing east into it
set check [lindex $checks 0]
set check_width [expr {double([[$check getMaster] getWidth]) / $units}]
place_memory $check [expr {$column_x - $channel - $check_width}] $bottom MY
