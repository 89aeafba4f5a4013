# GLOBAL ROUTING LAYERS
# The top's wires run over the partitions on M7 alone and between them in channels of 10.8 um. The
# platform keeps a quarter of every layer's tracks in reserve; at that reserve global routing found
# about 4,700 gcell edges short where a tenth of reserve leaves the detailed router the rest.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
