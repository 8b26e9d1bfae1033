# cpr_top global routing layers
#
# Signals route on M2 to M7 (M8 and M9 carry only the supply grid). The global
# router blocks the highest layer that it is given over the tiles, as it does
# the layers under their obstructions: with M7 as its highest layer it left
# no M7 over the tiles, and every soft bit and control net then ran beside
# the tiles on M3 and M5 in their 2 um edge rings. A probe routing every
# fiftieth soft_in bit alone showed it: with M7 highest, soft_in_data[100]
# jogged into the ring of u_tile1; with M8 given at no capacity, the same net
# ran straight down M7. So the router is given M8 with its whole capacity
# taken away, which frees M7 over the tiles and leaves no guide on M8.
# Detailed routing stops at M7 (MAX_ROUTING_LAYER).
#
# Over the tiles the router still counts only about 40% of the M7 tracks (3.3
# a routing cell against 8.0 in the spine), so with the usual 25% derating
# 299 of the 1,152 soft bits still ran down the rings, and their 170 um of M3
# broke the slew limit (up to 0.97 ns). With no derating on M7, 48 were left,
# all at pins in the tile channels. M7 keeps the 25% derating in the spine,
# where it carries local wiring.
source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
set grt_block [ord::get_db_block]
set grt_dbu [$grt_block getDbUnitsPerMicron]
set grt_die [$grt_block getDieArea]
set grt_tile_height [expr {[[[ord::get_db] findMaster cpr_tile] getHeight] / double($grt_dbu)}]
set grt_die_width [expr {[$grt_die dx] / double($grt_dbu)}]
set grt_die_height [expr {[$grt_die dy] / double($grt_dbu)}]
set grt_spine_bottom [expr {$edge_margin + $grt_tile_height}]
set grt_spine_top [expr {$grt_die_height - $edge_margin - $grt_tile_height}]
set_global_routing_region_adjustment [list 0 $grt_spine_bottom $grt_die_width $grt_spine_top] -layer M7 -adjustment 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
