set results $::env(RESULTS_DIR)
set output $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# one corner a session, since a view written with several loaded takes the
# slow clock-to-output at the fast corner too; constraint sessions load the
# flow's corners, as the layout was built with them
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  flow {
    set libraries {}
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  default {
    error "write_views: no corner $corner"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $results/6_final.odb

# the constraints as built count port delays from this tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $results/6_final.spef
}

foreach view $::env(VIEW_OUTPUTS) {
  switch $view {
    liberty {
      write_timing_model -library_name gully_stag_$corner $output/gully_stag_$corner.lib
    }
    sdc {
      write_sdc $output/gully_stag.$::env(VIEW_MODE).sdc
    }
    lef {
      write_abstract_lef -bloat_occupied_layers $output/gully_stag.lef
    }
    pins {
      set block [ord::get_db_block]
      set units [$block getDbUnitsPerMicron]
      set die [$block getDieArea]
      set channel [open $output/gully_stag.pins.csv w]
      puts $channel "port,edge,layer,x_um,y_um"
      set ports [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]]
      foreach item $ports {
        set bterm [lindex $item 1]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
              [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
            set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
            puts $channel [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] $edge \
              [[$box getTechLayer] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
          }
        }
      }
      close $channel
    }
    default {
      error "write_views: no view $view"
    }
  }
}
