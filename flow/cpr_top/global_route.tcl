# cpr_top global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Layers and adjustments as at the floorplan: M8 given at no capacity, so
# that M7 stays free over the tiles (flow/cpr_top/fastroute.tcl)
source $::env(FASTROUTE_TCL)

# Close M2 to M6 beside and between the tiles of each row, to the global and
# the detailed route alike. With the tiles obstructed to M6 from edge to edge,
# the router's later rounds sent the soft-bit wires from the edge strips down
# these channels and back along the strips (2,717 overflow, 2,575 of them at
# the north edge). A region adjustment closed only the channels' inner global
# route cells: on the routed top of e3d7162, 173 um runs of M3 in a channel
# and in the 1.1 um west margin still carried soft-bit and strip wires
# (6.5 to 7 kOhm, 0.5 to 0.8 ns of slew at sign-off). Nothing of the top's
# needs these columns, since the tiles' pins face the spine and the strips
# hold only port buffers, so they get routing obstructions and every wire
# across a tile row takes M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile"} {
    set box [$inst getBBox]
    dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
  }
}
set columns 0
dict for {span tiles} $rows {
  lassign $span y_low y_high
  set edge [$die xMin]
  foreach tile [concat [lsort -integer -index 0 $tiles] [list [list [$die xMax] [$die xMax]]]] {
    lassign $tile west east
    if {$west > $edge} {
      foreach name {M2 M3 M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer $edge $y_low $west $y_high
        set_global_routing_region_adjustment [list [expr {$edge / double($dbu)}] [expr {$y_low / double($dbu)}] \
          [expr {$west / double($dbu)}] [expr {$y_high / double($dbu)}]] -layer $name -adjustment 1.0
      }
      incr columns
      utl::info FLW 994 "Global route: M2 to M6 obstructed in [format {%.3f %.3f %.3f %.3f} \
        [expr {$edge / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$west / double($dbu)}] [expr {$y_high / double($dbu)}]]"
    }
    set edge $east
  }
}
if {$columns != 10} {
  utl::error FLW 997 "Global route: expected 10 columns beside and between the tiles, found $columns"
}

# Route the clock nets at the default width and spacing. On the outline of
# the die-area goal the router took the tree's non-default rules off one net
# at a time and began its rounds again each time (top_c: three restarts in
# 40 min, runs/top-goal.rst).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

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

# Keep the repair off the soft bits' port nets, each about 170 um of M7
# over a tile with no room for a cell on the way: no buffer can mend their
# slew, and a delay cell at their far end, where the slew is 0.8 ns, took
# 371 ps against the resizer's estimate (soft_in_data[337] in the run of
# 970e2fc, -327 ps of setup at sign-off). Held untouched, the hold repair
# puts its delay cells behind the long-wire buffers in the spine.
set port_nets {}
foreach port [get_ports {soft_in_data[*] soft_in_valid soft_out_data[*] soft_out_valid}] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net ne "NULL"} {
    lappend port_nets [get_nets [$net getName]]
  }
}
if {[llength $port_nets] != 1154} {
  utl::error FLW 984 "Expected 1154 soft-bit port nets, found [llength $port_nets]"
}
source $::env(PROJECT_DIR)/flow/cpr_top/strip_wires.tcl
set port_nets [concat $port_nets [strip_wires]]
utl::info FLW 983 "Repair leaves [llength $port_nets] soft-bit port nets and strip wires untouched"
set_dont_touch $port_nets

# Keep the repair from resizing the landing buffers of the soft_in wires,
# because legalization cannot move them from their fixed places: one resized
# to BUFx6f overlapped its neighbour and the placement check stopped the
# stage (DPL-0033). The fixed port buffers stay free to resize, since the
# resizer must be able to buffer the nets into them (RSZ-3006 otherwise).
set fixed_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match soft_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach port_iterm [[$bterm getNet] getITerms] {
    set output [[$port_iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getPlacementStatus] eq "FIRM"} {
        lappend fixed_cells [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}
utl::info FLW 995 "Repair leaves [llength $fixed_cells] landing buffers at their size"
set_dont_touch $fixed_cells

# Bound the slew at the tiles' pins, which their timing view leaves open.
# On the routed top of e3d7162 the settings bus reached u_tile3's
# cfg_ring_inner[12] with 1.2 ns of slew over 404 ps of wire, which flat
# timing read as -170 ps of setup inside the tile. The bound sits below the
# 320 ps limit, since these parasitics read lower than sign-off's.
set_max_transition 250 [current_design]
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
# Setup first; then hold, kept 40 ps clear of setup, since the resizer's
# setup guard misjudged delay cells by up to 170 ps on the global route
# (the run of 970e2fc read -170.75 ps after a hold pass that set out with no
# setup miss); then setup again, without removing the new delay cells.
repair_timing_helper -setup {*}$limits
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 40 \
  {*}$limits -verbose
repair_timing_helper -setup -skip_buffer_removal {*}$limits
unset_dont_touch $port_nets
unset_dont_touch $fixed_cells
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

# Drop the guides above M7. The router was given M8 at no capacity, yet it
# ends the via stack of 544 soft_in port nets on M8 inside their pin's
# routing cell, and the detailed router stops on a guide outside its layers
# (DRT-0155).
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
}
utl::info FLW 996 "Global route: $dropped guides above $::env(MAX_ROUTING_LAYER) dropped"

# Save the guides and the database
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
