proc scan_sync_instances {sources modules} {
  set names {}
  set files {}
  foreach source $sources {
    if {[file isdirectory $source]} {
      lappend files {*}[glob -nocomplain -directory $source *.sv *.v]
    } else {
      lappend files $source
    }
  }
  foreach file $files {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    foreach module $modules {
      foreach match [regexp -all -indices -inline "\\m${module}\\M" $text] {
        set before [string range $text [expr {max(0, [lindex $match 0] - 16)}] [expr {[lindex $match 0] - 1}]]
        if {[regexp {\mmodule\s*$} $before]} {
          continue
        }
        set rest [string trimleft [string range $text [expr {[lindex $match 1] + 1}] end]]

        # skip a parameter list, which can nest
        if {[string index $rest 0] eq "#"} {
          set open [string first "(" $rest]
          set depth 0
          for {set i $open} {$i < [string length $rest]} {incr i} {
            set c [string index $rest $i]
            if {$c eq "("} {
              incr depth
            } elseif {$c eq ")"} {
              incr depth -1
              if {$depth == 0} {
                break
              }
            }
          }
          set rest [string trimleft [string range $rest [expr {$i + 1}] end]]
        }
        if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} $rest -> name]} {
          lappend names $name
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc scan_plain_name {name} {
  return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set db [ord::get_db]

if {[llength [$block getModNets]] > 0} {
  puts "scan swap: warning, the design has hierarchical nets, and only flat nets are rewired"
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: no scan_en port or net"
}
set scan_enable [$scan_enable_port getNet]

# synchronizer flops are found by the RTL's instance names, or by their module
# where synthesis kept it
if {[info exists ::env(SCAN_RTL)]} {
  set rtl $::env(SCAN_RTL)
} else {
  set rtl [file normalize [file join [file dirname [info script]] .. rtl]]
}
if {[info exists ::env(SCAN_SYNC_MODULES)]} {
  set sync_modules $::env(SCAN_SYNC_MODULES)
} else {
  set sync_modules {stag_sync stag_reset_sync}
}
set sync_names [scan_sync_instances $rtl $sync_modules]
if {[llength $sync_names] == 0} {
  error "scan swap: no instance of $sync_modules found in $rtl"
}
set sync_pattern "(^|\[./\])([join $sync_names |])(\\\[\[0-9\]+\\\])*\[./\]"
set module_pattern "^([join $sync_modules |])(__|\\$|$)"
puts "scan swap: synchronizer instances in the RTL: [join $sync_names {, }]"

set swapped {}
set kept_sync {}
set async_outside {}
set unknown {}
set inverted 0
foreach name $sync_names {
  set sync_hits($name) 0
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  set name [$inst getName]
  set plain [scan_plain_name $name]
  if {[regexp $sync_pattern $plain -> - sync_name]} {
    lappend kept_sync $name
    incr sync_hits($sync_name)
    continue
  }
  set module [$inst getModule]
  if {$module ne "NULL" && [regexp $module_pattern [$module getName]]} {
    lappend kept_sync $name
    continue
  }
  if {[string match DFFASR* $master]} {
    lappend async_outside "$name $master"
    continue
  }
  if {![regexp {^DFF([HL])(QN|Q)(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge output drive vt]} {
    lappend unknown "$name $master"
    continue
  }
  lappend swapped [list $inst $edge $output $drive $vt]
}

# SDF cells have QN only, so a Q flop keeps its function with an inverter on D
set count 0
foreach item $swapped {
  lassign $item inst edge output drive vt
  set name [$inst getName]
  set twin_name SDF${edge}${drive}_$vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no master $twin_name for $name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm $output] getNet]
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set keep [$inst isDoNotTouch]
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$keep} {
    $scan_inst setDoNotTouch 1
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }

  if {$clock_net ne "NULL"} {
    [$scan_inst findITerm CLK] connect $clock_net
  }
  if {$output eq "Q"} {
    set inverter_master [$db findMaster INVx1_$vt]
    set inverter [odb::dbInst_create $block $inverter_master scan_d_inverter_$inverted]
    set inverted_net [odb::dbNet_create $block scan_d_inverted_$inverted]
    if {$data_net ne "NULL"} {
      [$inverter findITerm A] connect $data_net
    }
    [$inverter findITerm Y] connect $inverted_net
    [$scan_inst findITerm D] connect $inverted_net
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    incr inverted
  } elseif {$data_net ne "NULL"} {
    [$scan_inst findITerm D] connect $data_net
  }
  if {$out_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $out_net
  }
  # SI stays open until the chains are stitched after global placement
  [$scan_inst findITerm SE] connect $scan_enable
  incr count
}

# clock gates that synthesis inferred have their test enable tied off, and
# every gate must pass the clock in shift
set gates 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_enable disconnect
    set driver [$old_net getFirstOutput]
    if {[$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0 && $driver ne "NULL"
        && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $test_enable connect $scan_enable
  incr gates
}

# report
if {[info exists ::env(REPORTS_DIR)]} {
  set report_file [file join $::env(REPORTS_DIR) scan_swap.rpt]
} else {
  set report_file scan_swap.rpt
}
set report [open $report_file w]
puts $report "scan flops: $count"
puts $report "inverters added for Q flops: $inverted"
puts $report "clock gates given scan_en: $gates"
puts $report "synchronizer flops kept: [llength $kept_sync]"
foreach name $sync_names {
  puts $report "  $name: $sync_hits($name)"
}
foreach name [lsort $kept_sync] {
  puts $report "  kept $name"
}
puts $report "asynchronous flops outside synchronizers: [llength $async_outside]"
foreach item $async_outside {
  puts $report "  $item"
}
puts $report "flops of unknown kind: [llength $unknown]"
foreach item $unknown {
  puts $report "  $item"
}
close $report

puts "scan swap: $count scan flops, [llength $kept_sync] synchronizer flops kept, $inverted inverters, $gates clock gates on scan_en, report $report_file"
foreach name $sync_names {
  if {$sync_hits($name) == 0} {
    puts "scan swap: warning, no flop found for synchronizer instance $name"
  }
}
set left [concat $async_outside $unknown]
foreach item [lrange $left 0 9] {
  puts "scan swap: warning, not replaced: $item"
}
if {[llength $left] > 10} {
  puts "scan swap: warning, [expr {[llength $left] - 10}] more flops not replaced, listed in $report_file"
}
