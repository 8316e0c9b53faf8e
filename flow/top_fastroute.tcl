# ----------------------------------------------------------------------------
# top_fastroute.tcl : global-route layers and reserves of the top
# ----------------------------------------------------------------------------
# Pins and cell wiring take the low layers, so they keep the platform's
# reserve of a quarter of their tracks. M6 and M7 carry the long runs over
# the SRAMs and the lanes, where the top has almost no pins, and keep a
# tenth: over SRAMs 1 and 3 M6 is the only way from the deskew logic to
# the band's east end.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
