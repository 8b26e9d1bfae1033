# Trial global route

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(TRIAL_SOURCE)
load_design $source.odb $source.sdc
source $::env(FASTROUTE_TCL)
utl::info FLW 991 "Trial route of $source on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Route globally and report congestion by layer
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt -congestion_iterations 15 -allow_congestion -verbose

# Time the routed estimate
if {[string index $source 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -global_routing
set slack [sta::worst_slack_cmd max]
set report [open $::env(REPORTS_DIR)/trial_route.txt w]
puts $report "setup_wns_ps [format %.1f [expr {min(0.0, $slack) * 1e12}]]"
puts $report "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $report "hold_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack_cmd min]) * 1e12}]]"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/trial_route_paths.txt
write_db $::env(RESULTS_DIR)/trial_grt.odb
utl::info FLW 992 "Trial route: setup WNS [format %.1f [expr {min(0.0, $slack) * 1e12}]] ps"
