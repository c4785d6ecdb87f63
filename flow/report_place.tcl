set stage $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# after the tree, port delays count from its mean arrival and clocks propagate
if {$::env(REPORT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_TREE)} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set summary [open $reports/summary_$stage.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}

# area and utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
note $summary [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([[$block getDieArea] dx]) / $units}] [expr {double([[$block getDieArea] dy]) / $units}] \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
note $summary [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
note $summary [format "standard cells %d without taps: LVT %d, SLVT %d, RVT %d, SLVT share %.1f%%" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] \
  [expr {100.0 * [dict get $counts SL] / $total}]]

# pins by interface, edge and layer
set die [$block getDieArea]
set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
      set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      regexp {^(l1|l2|snp|cfg)_} [$bterm getName] -> interface
      if {![info exists interface]} {
        set interface other
      }
      dict incr sides "$interface $edge [[$box getTechLayer] getName]"
      unset interface
    }
  }
}
dict for {key count} $sides {
  note $summary "pins $key $count"
}

# timing: setup binds at the slow corner and hold at the fast one
foreach side {max min} label {setup hold} {
  with_output_to_variable worst { report_worst_slack -$side -digits 1 }
  with_output_to_variable negative { report_tns -$side -digits 1 }
  note $summary "$label [string trim $worst], [string trim $negative]"
}
set starts [concat [all_registers -clock_pins] [get_ports -filter "direction == input" {l1_* l2_* snp_* cfg_*}]]
with_output_to_variable registers {
  report_checks -path_delay max -from $starts -format slack_only -digits 1
}
note $summary "setup from registers and interface ports alone: [string trim $registers]"
report_checks -path_delay max -group_path_count 30 -format end -digits 1 > $reports/paths_end_$stage.txt
report_checks -path_delay max -from $starts -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/paths_internal_$stage.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/paths_$stage.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/hold_end_$stage.txt

# congestion by a trial global route, which is not saved
global_route -allow_congestion -congestion_report_file $reports/congestion_$stage.rpt -verbose
close $summary

# reports of the router's own
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}
