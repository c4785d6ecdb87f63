source [file join [file dirname [info script]] bump_sites.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# M9 straps of each supply
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# feed points on every strap of the bump's net that lies under its pad, at
# the centre and 7.5 um either side, since the pad meets the strap along
# its whole length and one point would count the strap's spreading resistance
set points [dict create VDD {} VSS {}]
foreach site [bump_sites] {
  lassign $site net x y pad
  set found 0
  foreach strap [dict get $straps $net] {
    lassign [lmap value $strap {expr {double($value) / $units}}] left bottom right top
    if {$left >= $x - $pad / 2 && $right <= $x + $pad / 2 && $bottom <= $y && $top >= $y} {
      foreach offset {-7.5 0.0 7.5} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $offset}]]
      }
      incr found
    }
  }
  if {$found < 2} {
    error [format "bump %s at %.3f %.3f covers %d M9 straps of its net" $net $x $y $found]
  }
  puts [format "bump %s at %.3f %.3f feeds %d straps" $net $x $y $found]
}

set output [open $::env(RESULTS_DIR)/gully_stag.bumps.toml w]
puts $output "\[power.sources\]"
foreach net {VDD VSS} {
  puts $output "$net = \[[join [dict get $points $net] {, }]\]"
}
close $output
