# Probe session: the clock arrivals that runs/probes/clock_balance.tcl
# reports, and the port registers against the top registers' mean, at one
# corner (CB_CORNER slow, fast or typical) of a routed cpr_top database with
# its extraction (CB_DB, CB_SPEF), read in a session of its own and changed
# in nothing. Run through the flow's ORFS setup like
# runs/probes/clock_balance_session.tcl.

set corner $::env(CB_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CB_DB)
read_spef $::env(CB_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
proc ps {v} { return [format %.1f [expr {$v * 1e12}]] }
proc slack_text {} { return "setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps" }
proc info_line {text} { utl::info FLW 970 "Clock balance probe, $::corner: $text" }
set ::env(CB_REPORT_ONLY) 1
source $::env(PROJECT_DIR)/runs/probes/clock_balance.tcl

lassign [::clock_arrival::measure clk] name pins means
set mean [expr {[dict get $means [lindex [dict keys $means] 0]] * 1e12}]
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {sym_in_data[*] sym_in_valid soft_in_data[*] soft_in_valid}] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [get_ports {sym_out_data[*] sym_out_valid soft_out_data[*] soft_out_valid}] -startpoints_only -flat] {
  if {[$pin instance] ne "NULL"} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
set worst 0.0
set worst_pin ""
set over 0
dict for {pin corners} $pins {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
  set deviation [expr {[lindex [dict values $corners] 0] * 1e12 - $mean}]
  if {abs($deviation) > 47.0} { incr over }
  if {abs($deviation) > abs($worst)} {
    set worst $deviation
    set worst_pin [get_full_name $pin]
  }
}
info_line "port registers: mean [format %.1f $mean] ps, worst [format %+.1f $worst] ps at $worst_pin, $over of [dict size $port_registers] over 47 ps"
