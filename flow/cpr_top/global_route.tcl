# cpr_top global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Layers and adjustments as at the floorplan: M8 given at no capacity, so
# that M7 stays free over the tiles (flow/cpr_top/fastroute.tcl)
source $::env(FASTROUTE_TCL)

# Find pin access, then route
log_cmd pin_access

# Allow what overflow is left after twelve rounds, because the stock stage
# stops on any: with M7 free over the tiles the route on the 110 um spine
# ended with none (881e957), and trials with no M7 derating over the tiles
# with 223 and 255, all horizontal, at the north edge, where the soft_in nets
# jog from their pins' x to their long-wire buffers in the north strip.
# Blocking the horizontal layers along the edges moved the jogs into the
# tiles' edge rings and left 7,302.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 12 -congestion_report_iter_step 4 -verbose -allow_congestion

# Repair on the global route's parasitics, as the stock stage does: the
# clock tree's repair saw only placement estimates, and the routed top
# without this missed setup by 151 ps, hold by 69 ps and the slew limit on
# 424 pins (881e957). Each repair is legalized and its nets routed again.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
log_cmd estimate_parasitics -global_routing
set limits {}
if {[info exists ::env(REPAIR_MAX_BUFFER_PERCENT)]} {
  set limits [list -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT)]
}
repair_timing_helper {*}$limits
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
global_connect

# Detailed routing takes its layers from the database: end them at M7, the
# top's highest signal layer
log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
log_cmd set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Save the guides and the database
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
