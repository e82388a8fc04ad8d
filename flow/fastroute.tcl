# Global routing resources

# Reserve 30% of every signal layer. With tracks on the cell grid this
# routed in a third of the time of the stock setting.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
