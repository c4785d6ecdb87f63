# the register block's decoded selects stay whole and unbuffered, so that a
# metal-only change finds them by name; some have no reader and would be
# taken for dead logic
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match $::env(KEEP_NETS) [$net getName]]} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr kept
}
if {$kept == 0} {
  error "pre_floorplan: no net matches $::env(KEEP_NETS)"
}
puts "pre_floorplan: $kept nets kept"
