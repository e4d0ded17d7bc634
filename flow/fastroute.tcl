# GLOBAL ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowded Metal2 slows the detailed router most, so Metal2 and Metal3 keep
# more of their capacity in reserve than the upper layers. A level may set
# its own adjustments in PRX_LAYER_ADJUSTMENTS.
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(PRX_LAYER_ADJUSTMENTS)]} {
  set adjustments $::env(PRX_LAYER_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
