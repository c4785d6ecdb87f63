set stage $::env(CHECK_STAGE)
set failures {}

# queries of the constraints that find nothing are failures
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# every exception must cover some path, so its arguments are kept
set ::exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    ::checked_COMMAND {*}$args
  }]
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
puts "check: $stage against [file tail $::env(CHECK_SDC)]"

foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

foreach exception $::exceptions {
  lassign $exception command arguments
  set search {}
  foreach {key value} $arguments {
    if {$key in {-from -to -through}} {
      lappend search $key $value
    }
  }
  set delay [expr {"-hold" in $arguments ? "min" : "max"}]
  if {![llength [find_timing_paths {*}$search -path_delay $delay -unconstrained]]} {
    lappend failures "exception covers no path: $command $arguments"
  }
}

# endpoints without a check, unclocked registers, missing port delays, loops
set setup_report [file rootname $::env(CHECK_REPORT)]_setup.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
  lappend failures "check_setup: [lindex [split $setup_text \n] 0] (see $setup_report)"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# macros: fixed, R0 or MY, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set result [open $::env(CHECK_REPORT) w]
foreach failure $failures {
  puts "check failed: $failure"
  puts $result "failed: $failure"
}
close $result
if {[llength $failures]} {
  error "check of $stage: [llength $failures] failures"
}
puts "check of $stage passed"
