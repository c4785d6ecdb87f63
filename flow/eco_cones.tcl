source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc
set block [ord::get_db_block]

# registers named in the register list
set patterns {}
set handle [open $::env(ECO_REGISTERS)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend patterns $line
  }
}
close $handle

# a cell in a module whose hierarchy synthesis kept (reset synchronizer,
# checker cells) stands under the same name in the routed block, and is
# read from there like a register
proc eco_is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
    || [string first / [$inst getName]] >= 0}]
}

set targets {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend targets $inst
      break
    }
  }
}
foreach pattern $patterns {
  set hits 0
  foreach inst $targets {
    incr hits [string match $pattern [$inst getName]]
  }
  if {$hits == 0} {
    error "eco cones: no register matches $pattern"
  }
}
puts "eco cones: [llength $targets] registers"

# walk back from each data input through logic, up to registers, clock
# gates, macros and ports
set cone_cells [dict create]
set boundary_nets [dict create]
set pending {}
foreach inst $targets {
  lappend pending [[$inst findITerm D] getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    error "eco cones: an open input in a cone"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [eco_is_boundary [$driver getInst]]} {
    dict set boundary_nets [$net getName] $net
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $cone_cells [$inst getName]]} {
    continue
  }
  dict set cone_cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "eco cones: [dict size $cone_cells] logic cells, [dict size $boundary_nets] nets read from outside"

# the cone file: registers, cells, and the source of every net read from outside
set out [open $::env(ECO_CONES) w]
foreach inst $targets {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set siblings {}
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [regexp {^(DFF|SDF)} [[$other getMaster] getName]]} {
      lappend siblings [$other getName]
    }
  }
  set outside {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $cone_cells [$load getName]] && $load ni $targets} {
      lappend outside [$load getName]
    }
  }
  puts $out [list register [$inst getName] [[$inst getMaster] getName] $pins $siblings $outside]
}
foreach inst [dict values $cone_cells] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $out [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}
foreach net [dict values $boundary_nets] {
  set source {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {$source eq ""} {
    error "eco cones: net [$net getName] has no driver"
  }
  puts $out [list source [$net getName] {*}$source]
}
close $out
