# the platform keeps a quarter of every layer's tracks back. A fifth is kept
# here, and a tenth on M4, whose tracks the regfile's dense pin edge and the
# centre of the die need; detailed routing closed at the stock reserve, so
# this only brings the global route's model nearer to it
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M4 0.1

# repair settings of the tool in use
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
