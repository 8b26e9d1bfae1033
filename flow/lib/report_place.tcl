# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/place_summary.txt w]

# Setup at the slow corner, with the SDC's derates and uncertainty
set slack [sta::worst_slack_cmd max]
puts $report "setup_wns_ps [format %.1f [expr {min(0.0, $slack) * 1e12}]]"
puts $report "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/place_setup_paths.txt

# Count cells by master class
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  dict incr counts $kind
}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]"
foreach name [lsort [dict keys $counts]] {
  if {[string match SDF* $name] || [string match ICG* $name] || [string match DFF* $name]} {
    puts $report "cells_$name [dict get $counts $name]"
  }
}

# List the placed instances for the per-unit count
set names [open $::env(REPORTS_DIR)/place_instances.txt w]
foreach inst [$block getInsts] {
  puts $names "[$inst getName] [[$inst getMaster] getName]"
}
close $names
close $report
utl::info FLW 941 "Placement report: setup WNS [format %.1f [expr {min(0.0, $slack) * 1e12}]] ps, $cells cells"
