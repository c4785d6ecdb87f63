# spare-cell clusters on the grid of flow/spare_grid.py, placed by query into
# free row sites and fixed, inputs on one tie-low cell a cluster, outputs open
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)
set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)

# floorplan for the grid
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [format {{"name": "%s", "master": "%s", "box": [%.4f, %.4f, %.4f, %.4f]}} \
    [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
set plan [open $objects/spare_floorplan.json w]
puts $plan [format {{"core": [%.4f, %.4f, %.4f, %.4f], "halo": [%s, %s], "pitch": %s, "macros": [%s]}} \
  [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}] \
  [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}] \
  {*}$::env(SPARE_HALO) $pitch [join $macros ", "]]
close $plan
puts [exec python3 $::env(SPARE_GRID) --floorplan $objects/spare_floorplan.json --reach $reach \
  --output $objects/spare_sites.txt]

# the cluster, in the order of its row
set mix {
  INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 XOR2x2 BUFx3 TIELOx1
}
set masters {}
set width 0
foreach cell $mix {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare cell ${cell}_ASAP7_75t_L is not in the library"
  }
  lappend masters $master
  incr width [$master getWidth]
}

# fixed cells by row, to find free sites
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_span_free {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

set listing [open $reports/spare_cells.txt w]
puts $listing "cluster instance master x_um y_um"
set sites [open $objects/spare_sites.txt]
set cluster 0
while {[gets $sites line] >= 0} {
  lassign $line site_x site_y
  set target_x [expr {round($site_x * $units - $width / 2.0)}]
  set target_y [expr {round($site_y * $units)}]
  set order [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs([lindex $row 0] - $target_y)}] {*}$row
  }]]

  # nearest free span: rows by distance, then sites outwards from the target
  set found {}
  foreach row $order {
    lassign $row offset y xmin xmax orient site
    if {$offset > 10 * $units} break
    set start [expr {$xmin + round(double($target_x - $xmin) / $site) * $site}]
    for {set step 0} {$step * $site <= 10 * $units} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $xmin || $x + $width > $xmax} continue
        if {[spare_span_free $taken $y $x [expr {$x + $width}]]} {
          set found [list $x $y $orient]
          break
        }
      }
      if {$found ne {}} break
    }
    if {$found ne {}} break
  }
  if {$found eq {}} {
    error "spare cluster $cluster: no free row span near ($site_x, $site_y)"
  }
  lassign $found x y orient
  dict lappend taken $y [list $x [expr {$x + $width}]]

  # cells, tie and inputs
  set name [format spare_c%02d $cluster]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  $tie_net setSigType SIGNAL
  set index 0
  set cells {}
  foreach master $masters cell $mix {
    set inst [odb::dbInst_create $block $master [format %s_%02d_%s $name $index [string tolower $cell]]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $listing [format "%d %s %s %.3f %.3f" $cluster [$inst getName] [$master getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
    lappend cells $inst
    incr x [$master getWidth]
    incr index
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
close $sites
close $listing
puts "spare_cells: $cluster clusters of [llength $mix] cells"
