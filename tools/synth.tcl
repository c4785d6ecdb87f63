set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner; the first one read sets the units
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}

# registers stay as written so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the checker cells are redundant by design and must not be merged
set_keep_hierarchy stag_two_rail stag_parity_check

# the reset synchronizer stays whole, so that its output is one net for the
# reset tree and its test-mode bypass is not merged into the logic behind it
set_keep_hierarchy stag_reset_sync

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

read_rtl -top $design {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_2_yosys.hints
write_hints $results/1_2_yosys.hints

# reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -digits 1 > $reports/synth_paths.txt
write_netlist $results/1_2_yosys.v

# threshold mix of the standard cells, from the flat cell count
set stat [open $reports/synth_stat.txt]
set text [read $stat]
close $stat
set count [dict create L 0 SL 0 R 0]
set flops 0
set gates 0
foreach {line number cell vt} [regexp -all -inline -line {^\s*(\d+)\s+[\d.]+\s+(\S+)_ASAP7_75t_(L|SL|R)$} $text] {
  dict incr count $vt $number
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $number
  }
  if {[regexp {^ICG} $cell]} {
    incr gates $number
  }
}
set total [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
set share [expr {$total ? 100.0 * [dict get $count SL] / $total : 0.0}]
set summary [open $reports/synth_vt.txt w]
puts $summary "standard cells $total"
puts $summary "flip-flops $flops"
puts $summary "clock gates $gates"
puts $summary "LVT [dict get $count L]"
puts $summary "RVT [dict get $count R]"
puts $summary "SLVT [dict get $count SL]"
puts $summary [format "SLVT share %.1f%%" $share]
close $summary
puts [format "standard cells %d, flip-flops %d, clock gates %d, SLVT share %.1f%%" $total $flops $gates $share]
