# ==============================================================================
# routing_layers.tcl: routing layers from the level's settings
# ==============================================================================

# The floorplan stores the layers in the database. They are set again here so
# that a change of the level's layers takes effect from global routing on.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
