# bump array: 50 um pitch, centred on the die, VDD and VSS as on a chessboard;
# a site is a bump where its 20 um pad lies inside the die. A slot's own map
# gives the columns and rows instead (BUMP_COLUMNS, BUMP_ROWS, um from the
# die's lower-left corner)
proc bump_sites {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {double([$die xMin]) / $units}]
  set bottom [expr {double([$die yMin]) / $units}]
  set width [expr {double([$die dx]) / $units}]
  set height [expr {double([$die dy]) / $units}]
  set pitch 50.0
  set pad 20.0
  if {[info exists ::env(BUMP_COLUMNS)] && [info exists ::env(BUMP_ROWS)]} {
    set xs $::env(BUMP_COLUMNS)
    set ys $::env(BUMP_ROWS)
  } else {
    set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
    set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
    set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
    set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]
    set xs {}
    set ys {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend xs [expr {$first_x + $column * $pitch}]
    }
    for {set row 0} {$row < $rows} {incr row} {
      lappend ys [expr {$first_y + $row * $pitch}]
    }
  }
  set sites {}
  set row 0
  foreach y $ys {
    set column 0
    foreach x $xs {
      if {$x - $pad / 2 < -1e-6 || $x + $pad / 2 > $width + 1e-6 || $y - $pad / 2 < -1e-6 || $y + $pad / 2 > $height + 1e-6} {
        error "bump pad at $x $y does not lie inside the die of $width x $height um"
      }
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$left + $x}] [expr {$bottom + $y}] $pad]
      incr column
    }
    incr row
  }
  return $sites
}
