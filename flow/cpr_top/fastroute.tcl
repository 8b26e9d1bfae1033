# cpr_top global routing layers
#
# Signals route on M2 to M7 (M8 and M9 carry only the supply grid). The global
# router blocks the highest layer that it is given over the tiles, as it does
# the layers under their obstructions: with M7 as its highest layer it left
# no M7 over the tiles, and every soft bit and control net then ran beside
# the tiles on M3 and M5 in their 2 um edge rings. A probe with one net in
# twelve showed it: with M7 highest, soft_in_data[100] jogged into the ring of
# u_tile1; with M8 given at no capacity, the same net ran straight down M7.
# So the router is given M8 with its whole capacity taken away, which frees M7
# over the tiles and leaves no guide on M8. Detailed routing stops at M7
# (MAX_ROUTING_LAYER).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
