# macro clock pins leave the tree while it is built, since the tree builder
# would give the macros a short branch of their own, 150 ps ahead of the
# registers; post_cts.tcl hangs them on the register tree again
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"

# repair settings of the tool in use
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
