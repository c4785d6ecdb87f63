set stage $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set logs $::env(LOG_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# extracted wires at every corner; before the final stage they are extracted here
set corners [lmap scene [sta::scenes] {$scene name}]
set spef $results/$stage.spef
if {![file exists $spef]} {
  set spef $results/6_final.spef
}
if {$stage eq "6_final" && [file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# port budgets from this tree's mean arrival, as sign-off counts them
source [file join [file dirname [info script]] flow_constraints.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set summary [open $reports/summary_$stage.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}

# slack by corner, with the number of ends that fail
foreach corner $corners {
  foreach side {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set slack 1e9
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    note $summary [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing ends" \
      $label $corner $slack $total [llength $paths]]
  }
}
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 1 \
    > $reports/paths_end_${stage}_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end -digits 1 \
    > $reports/hold_end_${stage}_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/paths_$stage.txt

# register clock arrivals, midway between early and late, macros aside
proc clock_arrivals {corner} {
  set found {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# registers on the paths of the interface ports
set port_registers {}
foreach port [get_ports -filter "direction == input" {l1_* l2_* snp_*}] {
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [get_ports -filter "direction == output" {l1_* l2_* snp_*}] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
}

foreach corner $corners {
  set arrivals [clock_arrivals $corner]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst 0.0
  set count 0
  dict for {pin time} $arrivals {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects [get_pins $pin]]]]} continue
    incr count
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  note $summary [format "clock clk %s: %d registers, latency %.1f to %.1f ps, mean %.1f, skew %.1f, %d port registers within %.1f ps of the mean" \
    $corner [llength $values] $low $high $mean [expr {$high - $low}] $count $worst]
}
foreach item [$block getInsts] {
  if {![[$item getMaster] isBlock]} continue
  foreach iterm [$item getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set pin [get_pins [$item getName]/[[$iterm getMTerm] getName]]
    note $summary [format "macro clock %s/%s: late arrival %.1f ps" [$item getName] \
      [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise]]
  }
}

# largest slew at a register clock pin
set worst_slew 0.0
set worst_pin {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
note $summary [format "largest clock pin slew %.1f ps at %s (slow corner)" $worst_slew $worst_pin]

# cells, area and utilization; fill, decaps and taps are counted apart
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set hold_cells 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $size}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set area [expr {$area + $size}]
    incr cells
    if {[regexp {^(hold|port_hold)} [$inst getName]]} {
      incr hold_cells
    }
    if {[regexp {^(clkbuf|clkload|macro_clock)} [$inst getName]]} {
      incr clock_cells
    }
  }
}
note $summary [format "standard cells %d without taps, fill and decaps: %d hold cells, %d clock buffers" \
  $cells $hold_cells $clock_cells]
note $summary [format "cell area %.1f um2, utilization %.1f%% with taps and macros" \
  $area [expr {100 * ($area + $tap_area + $macro_area) / $core_area}]]

# router figures from the logs of the stages
proc log_lines {file pattern} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set found [lsearch -all -inline -regexp [split [read $channel] \n] $pattern]
  close $channel
  return $found
}
foreach line [log_lines $logs/5_1_grt.log {GRT-9010|GRT-9038|GRT-0018}] {
  note $summary "global route: [string trim $line]"
}
# an ECO variant has its own detailed route
set route_log $logs/5_2_route.log
set route_markers $reports/5_route_drc.rpt
if {[file exists $logs/6_eco.log]} {
  set route_log $logs/6_eco.log
  set route_markers $reports/6_eco_drc.rpt
}
set route_lines [log_lines $route_log {Total wire length = |Number of violations}]
set route_lines [list {*}[lsearch -all -inline $route_lines *wire*] [lindex [lsearch -all -inline $route_lines *violations*] end]]
foreach line $route_lines {
  note $summary "detailed route: [string trim $line]"
}
set markers 0
foreach line [log_lines $route_markers {^violation type}] {
  incr markers
}
note $summary "router markers left: $markers"
note $summary "antenna violations: [check_antennas -report_file $reports/antennas_$stage.log]"

# static drop fed at the bumps, at the slow corner with the timer's default
# activity; sign-off's drop uses the workload and the typical corner
with_output_to_variable power { report_power -corner slow }
if {[regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  note $summary [format "power at the slow corner, default activity: %.1f mW" [expr {1000 * $total}]]
}
set channel [open $results/gully_stag.bumps.toml]
set bumps [split [read $channel] \n]
close $channel
foreach net {VDD VSS} volts [list $::env(WC_VOLTAGE) 0.0] {
  set sources [open $reports/$net.vsrc w]
  foreach {match x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} [lsearch -inline $bumps "$net =*"]] {
    puts $sources "$x, $y, 1.6, $volts"
  }
  close $sources
  with_output_to_variable drop {
    analyze_power_grid -net $net -corner slow -vsrc $reports/$net.vsrc
  }
  regexp {Worstcase IR drop: ([-0-9.e+]+)} $drop -> worst
  note $summary [format "static drop on %s fed at the bumps: %.2f mV, %.2f%% of %.2f V" \
    $net [expr {1000 * $worst}] [expr {100 * $worst / $::env(WC_VOLTAGE)}] $::env(WC_VOLTAGE)]
}
close $summary
