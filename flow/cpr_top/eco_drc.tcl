# cpr_top routed DRC ECO: the nets of the router's last markers, routed again

# The incremental routes of the repair and hold ECOs can end with a marker
# that their 64 iterations do not clear. On the top of 05d0460 both ended
# with net12791's M2 within spacing of u_dl2_west_odd's obstruction at the
# SRAM's west edge, and sign-off's routing check failed on it. Each signal
# net named in a marker of the last route is routed again here, with a
# routing obstruction over the marker on its layer while it is, so that the
# router takes another way; the obstructions go once the route is done.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set marker_report $reports/$::env(ECO_DRC_SOURCE)_drc.rpt
proc info_line {text} { utl::info FLW 969 "DRC ECO: $text" }

read_db $results/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Markers of the last route: type, sources, box and layer
if {![file exists $marker_report]} {
  utl::error FLW 968 "DRC ECO: no marker report $marker_report"
}
set f [open $marker_report]
set markers {}
set current {}
foreach line [split [read $f] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set current [dict create type $type nets {}]
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict lappend current nets [string map {\\ {}} $name]
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    dict set current box [list $x1 $y1 $x2 $y2]
    dict set current layer $layer
    lappend markers $current
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 967 "DRC ECO: unread line in $marker_report: $line"
  }
}
close $f
info_line "[llength $markers] markers in $marker_report"

set obstructions {}
set rerouted [dict create]
foreach marker $markers {
  set layer [$tech findLayer [dict get $marker layer]]
  if {$layer eq "NULL"} { utl::error FLW 966 "DRC ECO: no layer [dict get $marker layer]" }
  lassign [dict get $marker box] x1 y1 x2 y2
  set grow 0.05
  set box [lmap v [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]] {expr {round($v * $dbu)}}]
  foreach name [dict get $marker nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 965 "DRC ECO: no net $name" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set rerouted $name $net
  }
  lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  info_line "[dict get $marker type] on [dict get $marker layer] at ([join [lrange [dict get $marker box] 0 1] {, }]): obstruction while [join [dict get $marker nets] {, }] route again"
}
if {![dict size $rerouted]} {
  info_line "no signal net to route again"
} else {
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $reports/6_0_eco_drc_drc.rpt -droute_end_iter 64 -verbose 1
}
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# The router's markers after this route
set left 0
if {[file exists $reports/6_0_eco_drc_drc.rpt]} {
  set f [open $reports/6_0_eco_drc_drc.rpt]
  foreach line [split [read $f] \n] {
    if {[string match "violation type:*" $line]} { incr left }
  }
  close $f
}
info_line "[dict size $rerouted] nets routed again, $left markers left"
write_db $results/6_1_eco_drc.odb
