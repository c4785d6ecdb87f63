# hold repair pads only the ends that miss its margin. By default the router
# also pads every end that meets the margin narrowly, which at global route
# took 1,504 buffers for 52 ends that missed
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper -hold_missed_only {*}$args
  }
}
