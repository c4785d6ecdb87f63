# the platform keeps a quarter of every layer's tracks back. A fifth is kept
# here, and a tenth on the horizontal M4 and M6, which the macros' pin edges,
# the recall lines and the centre of the die crowd; detailed routing closed
# at the stock reserve, so this only brings the global route's model nearer
# to what it fills
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.1

# repair settings of the tool in use
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
