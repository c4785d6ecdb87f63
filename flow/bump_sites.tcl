# bump array: 50 um pitch, centred on the die, VDD and VSS as on a chessboard;
# a site is a bump where its 20 um pad lies inside the die
proc bump_sites {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $units}]
  set height [expr {double([$die dy]) / $units}]
  set pitch 50.0
  set pad 20.0
  set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
  set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
  set first_x [expr {double([$die xMin]) / $units + ($width - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {double([$die yMin]) / $units + ($height - ($rows - 1) * $pitch) / 2}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}] $pad]
    }
  }
  return $sites
}
