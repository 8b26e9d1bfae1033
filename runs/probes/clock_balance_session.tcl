# Probe session: runs/probes/clock_balance.tcl on a routed cpr_top database
# with its extraction, at SS, without routing the result
#
# Run through the flow's ORFS setup, in a work folder of its own, e.g.
#   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/cpr_top/config.mk \
#     WORK_HOME=<work> 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
#     run RUN_SCRIPT=$PWD/runs/probes/clock_balance_session.tcl \
#     CB_DB=<routed .odb> CB_SPEF=<its .spef> [CB_WINDOW_AT=p98 ...]
# The database needs the nets renamed apart from instances, as
# flow/cpr_top/eco_extract.tcl does before its extraction. Results: the
# log, and clock_balance.txt in the work folder's reports.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CB_DB)
read_spef $::env(CB_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/cpr_top/tile_view_margin.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set touched_insts [dict create]
set touched_nets [dict create]
proc touch_inst {inst} {
  dict set ::touched_insts [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] $net }
  }
}
proc ps {v} { return [format %.1f [expr {$v * 1e12}]] }
proc slack_text {} { return "setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps" }
proc info_line {text} { utl::info FLW 970 "Clock balance probe: $text" }

source $::env(PROJECT_DIR)/runs/probes/clock_balance.tcl

# The resizer's setup repair, as the repair ECO runs it next
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 4
info_line "after the setup repair: [slack_text]"

# Port registers against the top registers' mean at SS, midway between
# early and late as sign-off counts them
lassign [::clock_arrival::measure clk] name pins means
set corner [lindex [dict keys $means] 0]
set mean [expr {[dict get $means $corner] * 1e12}]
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
  set deviation [expr {[dict get $corners $corner] * 1e12 - $mean}]
  if {abs($deviation) > 47.0} { incr over }
  if {abs($deviation) > abs($worst)} {
    set worst $deviation
    set worst_pin [get_full_name $pin]
  }
}
info_line "port registers: mean [format %.1f $mean] ps, worst [format %+.1f $worst] ps at $worst_pin, $over of [dict size $port_registers] over 47 ps"
