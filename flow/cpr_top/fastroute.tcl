# cpr_top global routing layers

source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl

# Derate the signal layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Leave M7 whole. Over the tiles the router counts only about 40% of its
# tracks, and with the usual derating a quarter of the soft bits ran down the
# tiles' edge rings on M3.
set_global_routing_layer_adjustment M7 0.0

# Give M8 with no capacity. The router blocks the highest layer it is given
# over the tiles, so with M7 highest no soft bit could cross a tile. Detailed
# routing still stops at M7.
set_global_routing_layer_adjustment M8 1.0

# Derate M7 in the spine again, where it carries local wiring. The names
# carry a prefix because the ECO scripts source this file too.
set grt_block [ord::get_db_block]
set grt_dbu [$grt_block getDbUnitsPerMicron]
set grt_die [$grt_block getDieArea]
set grt_tile_height [expr {[[[ord::get_db] findMaster cpr_tile] getHeight] / double($grt_dbu)}]
set grt_die_width [expr {[$grt_die dx] / double($grt_dbu)}]
set grt_die_height [expr {[$grt_die dy] / double($grt_dbu)}]
set grt_spine_bottom [expr {$edge_margin + $grt_tile_height}]
set grt_spine_top [expr {$grt_die_height - $edge_margin - $grt_tile_height}]
set_global_routing_region_adjustment [list 0 $grt_spine_bottom $grt_die_width $grt_spine_top] -layer M7 -adjustment 0.25

# Route up to M8 in the global router
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
