set work $::env(IR_WORK)

foreach lef $::env(IR_LEF_FILES) {
  read_lef $lef
}
foreach library $::env(IR_LIB_FILES) {
  read_liberty $library
}
read_def $::env(IR_DEF)
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] bump_sites.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# outline, macros and bump sites for the pictures
set channel [open $work/layout.csv w]
set die [$block getDieArea]
puts $channel [format "die,,%.3f,%.3f,%.3f,%.3f" [expr {double([$die xMin]) / $units}] \
  [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {double([$box xMin]) / $units}] \
    [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
foreach site [bump_sites] {
  lassign $site net x y pad
  puts $channel [format "bump,%s,%.3f,%.3f,%.3f,%.3f" $net [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] \
    [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]]
}
close $channel

# the power files name cells as the netlist does, without escapes
set by_plain [dict create]
set signal_cells {}
foreach inst [$block getInsts] {
  dict set by_plain [string map {\\ {} / .} [$inst getName]] [$inst getName]
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend signal_cells [$inst getName]
      break
    }
  }
}

foreach case $::env(IR_CASES) {
  # every cell with a signal pin takes its power from the file; fill, taps
  # and decaps keep the leakage that the timer gives them
  set given [dict create]
  set channel [open $work/$case.power]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $by_plain $name]} {
      error "$case.power names $name, which the layout does not hold"
    }
    set inst [dict get $by_plain $name]
    set_pdnsim_inst_power -inst $inst -power $watts
    dict set given $inst 1
  }
  close $channel
  set left {}
  foreach inst $signal_cells {
    if {![dict exists $given $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left]} {
    error "$case.power gives no power for [llength $left] cells, such as [lindex $left 0]"
  }

  foreach net {VDD VSS} {
    with_output_to_variable text {
      analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/${case}_$net.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop: ([-0-9.e+]+)} $text -> worst] ||
        ![regexp {Total power\s*: ([-0-9.e+]+)} $text -> total]} {
      error "no drop of $net for $case"
    }
    puts "IR $case $net $worst $total"
  }
}
puts "SCRIPT DONE"
