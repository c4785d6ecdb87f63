source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the plan's connections, on the base's own cells and nets
global_route -start_incremental
set plan [open $::env(ECO_PLAN)]
set touched {}
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [split [string trim $line]]
  switch [lindex $words 0] {
    net_create {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco_spare: net $name exists already"
      }
      [odb::dbNet_create $block $name] setSigType SIGNAL
    }
    connect {
      lassign $words - inst_name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco_spare: net $net_name is absent"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco_spare: cell $inst_name is absent"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_spare: $inst_name has no pin $pin"
      }

      # spares and the kept selects are held against repair, not against this
      set inst_held [$inst isDoNotTouch]
      set net_held [$net isDoNotTouch]
      set old [$iterm getNet]
      set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $inst_held
      $net setDoNotTouch $net_held
      if {$old ne "NULL"} {
        $old setDoNotTouch $old_held
      }
      puts "eco_spare: $inst_name/$pin to $net_name"
    }
    touched {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "eco_spare: net [lindex $words 1] is absent"
      }
      lappend touched $net
    }
    default {
      error "eco_spare: cannot read '$line'"
    }
  }
}
close $plan

# only the changed nets are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# a metal-only change adds, removes, moves and resizes nothing
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco_spare: $name was added"
    incr changed
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco_spare: $name was moved or resized"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "eco_spare: [dict size $before] cells before, [llength [$block getInsts]] after"
  incr changed
}
if {$changed} {
  error "eco_spare: the cells changed, which a metal-only ECO must not do"
}
puts "eco_spare: [llength $touched] nets routed again, cells unchanged"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
