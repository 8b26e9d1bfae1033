# cpr_top routed ECO, legalization and incremental route

# ---------------------------------------------------------------- legalize
# Only new, moved and sized cells move: every other cell is locked while the
# detailed placer runs
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $touched_insts [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route again each net whose pins changed or moved
foreach inst [dict values $touched_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] $net }
  }
}
# and the scan enable nets. The router stopped on SE pins of SDFHx1 on scan
# enable nets that no repair had touched, for want of an access point
# (DRT-1231, first on u_combiner/total_data[46], then on
# u_pass_through/soft_out_data[346], both in the first pass); with the
# net's wire taken off, the route went on past the pin.
set scan_nets 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && ![dict exists $touched_nets [$net getName]]} {
    dict set touched_nets [$net getName] $net
    incr scan_nets
  }
}
info_line "$scan_nets scan enable nets routed again"
set destroyed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
info_line "[dict size $touched_insts] cells placed or sized, $destroyed nets to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(RUN_LOG_NAME_STEM).rpt

# End the detailed route at M7 again and drop the guides above it, as the
# global route stage does: the global router is given M8 at no capacity
# (fastroute.tcl), and the first routed run of this ECO left 30 nets on M8,
# which sign-off's routing check failed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set dropped 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
}
info_line "$dropped guides above $::env(MAX_ROUTING_LAYER) dropped"
set_thread_count $::env(NUM_CORES)
# Route; where the router stops on a pin without an access point (DRT-1231,
# seen on untouched nets next to none of the changes), take that pin's net's
# wire off too and route again
set run_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt \
      -droute_end_iter 64 -verbose 1} failure]} break
  set stuck {}
  set unguided {}
  set f [open $run_log]
  foreach line [split [read $f] \n] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend stuck $net }
    }
    if {$attempt == 1 && [regexp {^Error: (\S+) \d+ pins? not visited} $line -> net_name]} {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} { lappend unguided $net }
    }
  }
  close $f
  if {$attempt >= 6 || ([llength $stuck] == 0 && [llength $unguided] == 0)} {
    utl::error FLW 972 "$::eco_name: detailed route failed ($failure) after $attempt attempts"
  }
  foreach net $stuck {
    info_line "attempt $attempt: [$net getName] routed again for a pin without an access point"
    odb::dbWire_destroy [$net getWire]
  }
  # Give a net whose guides miss a pin (DRT-0206, seen on the port net
  # sym_in_data[255] after the hold ECO) guides of its own: reconnecting its
  # pins marks it for the incremental global route
  if {[llength $unguided]} {
    global_route -start_incremental
    foreach net [lsort -unique $unguided] {
      info_line "attempt $attempt: [$net getName] given new guides for a pin that its guides missed"
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(RUN_LOG_NAME_STEM)_retry.rpt
    foreach net $unguided {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_level} { odb::dbGuide_destroy $guide }
      }
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $log
write_db $results/$eco_result
