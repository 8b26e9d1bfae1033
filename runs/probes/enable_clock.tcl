# Probe: the feeder gate enables' paths with the layers of their nets (slow
# corner), every clock pin over 55 ps of slew with its net's driver, sinks and
# layers, and the macros' clock pin slew (typical corner). Run through the
# flow's ORFS setup (run RUN_SCRIPT=...) with PS_CORNER (slow or typical),
# PS_DB, PS_SPEF and PS_SDC set, like pin_slack.tcl.
# The enable chain's cells are named as in the top rebuilt at 7d34d5c.
set corner $::env(PS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(PS_DB)
read_spef $::env(PS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "nowire" }
  set d [odb::dbWireDecoder]; $d begin $wire
  set layer ""; set last {}; set tot [dict create]
  while {1} {
    set op [$d next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$d getLayer] getName]; set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set p [lrange [$d getPoint] 0 1]
      if {[llength $last]} { dict incr tot $layer [expr {abs([lindex $p 0]-[lindex $last 0])+abs([lindex $p 1]-[lindex $last 1])}] }
      set last $p
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} { set layer "" }
  }
  set t {}
  dict for {l v} $tot { lappend t "$l:[format %.1f [expr {$v/double($::dbu)}]]" }
  return [join $t " "]
}
if {$corner eq "slow"} {
  foreach g {u_feeder/u_feeder_gate/u_icg_column2/ENA u_feeder/u_feeder_gate/u_icg_column3/ENA} {
    report_checks -to $g -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded
  }
  foreach i {load_slew15837 rebuffer15851 u_feeder/_1022_} {
    set inst [$block findInst $i]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    puts "ENPATH $i [$net getName] [layer_lengths $net]"
  }
  report_check_types -max_slew -max_capacitance -violators
  # tile inputs with under 10 ps setup
  foreach p [get_pins -filter "direction == input" u_tile*/raw_*] {
    set s [get_property $p slack_max]
    if {$s ne "" && $s < 10.0} { puts "TILEIN [get_full_name $p] $s" }
  }
  report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format end
}
if {$corner eq "typical"} {
  foreach p [get_pins -hierarchical */CLK] {
    set s [get_property $p slew_max]
    if {$s ne "" && $s > 55.0} {
      set net [[sta::sta_to_db_pin $p] getNet]
      set drv [$net getFirstOutput]
      puts "CLKSLEW [get_full_name $p] [format %.1f $s] net [$net getName] driver [[$drv getInst] getName] [[[$drv getInst] getMaster] getName] sinks [llength [$net getITerms]] [layer_lengths $net]"
    }
  }
  foreach p [get_pins u_*/clk] {
    set s [get_property $p slew_max]
    puts "MACROCLK [get_full_name $p] [format %.1f $s]"
  }
}
