# Global routing layers of the top

# About 480 nets cross the spine's centre on its 11.9 um, and nothing can
# go round it, because over a lane only M7 is free. At the platform's 25%
# adjustment on every layer the spine kept 8,600 overflows; with M2 and M3
# at 15% and M4 to M7 at 0 it routed without overflow.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
