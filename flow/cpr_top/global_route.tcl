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
# ended with none (881e957), and a trial with no M7 derating over the tiles
# with 49 (its detailed route was not finished).
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 12 -congestion_report_iter_step 4 -verbose -allow_congestion

# Detailed routing takes its layers from the database: end them at M7, the
# top's highest signal layer
log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
log_cmd set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Save the guides and the database
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
