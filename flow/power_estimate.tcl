set stage $::env(ESTIMATE_STAGE)
set reports $::env(REPORTS_DIR)

# typical corner, where power is judged
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# pin activity of a signed-off run of the same function. Only cells that
# synthesis named take it: the tree, repair and scan cells of this layout are
# new, so the clock nets take the activity of the clock or gate that drives them
set router_cells {^(clkbuf_|clkload|macro_clock_|hold|port_hold|rebuffer|input|output|split|wire|max_length|load_slew|remap|scan_en_)}
set main_clock clk
set annotated 0
set source [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $source line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
  set name [string map {\\ {}} $name]
  # transitions per second, counted per cycle of the main clock
  set activity [expr {$density * $::env(ESTIMATE_PERIOD_NS) * 1e-9}]
  set split [string last . $name]
  if {$split < 0} {
    set ports [get_ports -quiet $name]
    if {[llength $ports]} {
      set_power_activity -input_ports $ports -activity $activity -duty $duty -clock $main_clock
    }
    continue
  }
  set instance [string range $name 0 [expr {$split - 1}]]
  if {[regexp $router_cells $instance]} continue
  set pins [get_pins -quiet "$instance/[string range $name [expr {$split + 1}] end]"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity $activity -duty $duty -clock $main_clock
    set ::gate_activity([get_full_name $pins]) $activity
    incr annotated
  }
}
close $source
puts "power estimate: $annotated pins take the run's activity"

proc clock_branch {net activity clock} {
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![regexp {^(clkbuf_|clkload|macro_clock_)} [get_full_name $cell]]} continue
    set_power_activity -pins [get_pins -of_objects $cell] -activity $activity -duty 0.5 -clock $clock
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      clock_branch [get_nets -of_objects $output] $activity $clock
    }
  }
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    clock_branch [get_nets -of_objects $source] 2.0 [get_property $clock full_name]
  }
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set output [get_pins [get_full_name $gate]/GCLK]
  if {![info exists ::gate_activity([get_full_name $output])]} {
    puts "power estimate: no activity for [get_full_name $output]"
    exit 1
  }
  clock_branch [get_nets -of_objects $output] $::gate_activity([get_full_name $output]) $main_clock
}

report_power > $reports/power_estimate_$stage.txt
report_power
