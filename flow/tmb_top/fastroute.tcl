# GLOBAL ROUTING LAYERS
# The top's wires run over the partitions on M7 alone and between them in channels of 10.8 um. The
# platform keeps a quarter of every layer's tracks in reserve; at that reserve global routing found
# about 4,700 gcell edges short where a tenth of reserve leaves the detailed router the rest.
# Over a partition only M7 is open, so the detailed router cannot jog a wire there: two nets that
# track assignment puts on one M7 track stay shorted from the strip to the channel. With a tenth of
# reserve, 28 such pairs (13,977 shorts) lasted through six iterations of detailed routing, although
# global routing used 22% of M7. M7 keeps more reserve so that each column has free tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 $::env(TOP_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(TOP_M7_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
