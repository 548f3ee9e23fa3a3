# Global routing capacity by layer, set ahead of global routing only, so that placement still sees the
# platform's flat reduction. route-1 of the partition used M2 at 60% and M5 and M6 at 17 to 20%, and detailed
# routing began with 51,097 violations and took 117 minutes: less of M2 and M3 and more of M4 to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
