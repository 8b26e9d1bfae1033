# Probe session: one pass of runs/probes/clock_balance.tcl on the filled,
# extracted routed top, routed again incrementally as the repair ECO routes
# (flow/cpr_top/eco_route.tcl), without the repair ECO's other steps
#
# Run through the flow's ORFS setup in a work folder of its own whose
# results hold 6_1_fill.odb and 6_1_eco.spef (metal fill and
# flow/cpr_top/eco_extract.tcl), with RUN_SCRIPT set to this file and the
# settings of clock_balance.tcl in the environment. It writes
# 6_1_eco_balance.odb; moved onto 6_1_fill.odb and extracted again, it is
# the input of the next pass.

set results $::env(RESULTS_DIR)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_1_fill.odb
read_spef $results/6_1_eco.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/cpr_top/tile_view_margin.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set log [open $::env(REPORTS_DIR)/clock_balance_route.txt w]
proc info_line {text} { utl::info FLW 970 "Clock balance probe: $text" }
proc ps {v} { return [format %.1f [expr {$v * 1e12}]] }
proc slack_text {} { return "setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps" }
set touched_insts [dict create]
set touched_nets [dict create]
proc touch_inst {inst} {
  dict set ::touched_insts [$inst getName] $inst
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] $net }
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/runs/probes/clock_balance.tcl

set eco_name "Clock balance probe"
set eco_result 6_1_eco_balance.odb
source $::env(PROJECT_DIR)/flow/cpr_top/eco_route.tcl
