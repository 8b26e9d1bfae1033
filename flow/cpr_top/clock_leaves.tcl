# cpr_top macro clocks

# Hang each SRAM clock pin on the nearest leaf of the ungated
# register tree, a buffer that clk reaches through buffers alone and that
# clocks flops. A buffer that drives only clock gates is a level of the tree
# above its leaves: the run of 970e2fc hung an SRAM on such a net, about
# 100 ps before the registers (the earliest clock pin of the core domain).
set block [ord::get_db_block]

proc ungated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match BUF* $master] && ![string match ICG* $master]} {
      lappend leaves [list $inst $output]
      break
    }
  }
}
utl::info FLW 973 "Clock: [llength $leaves] ungated leaf buffers"

set source [open $::env(RESULTS_DIR)/macro_clocks.txt]
foreach line [split [string trim [read $source]] \n] {
  set inst [$block findInst [lindex $line 0]]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 1]
    }
  }
  [$inst findITerm clk] connect $best
  utl::info FLW 974 "Clock: [$inst getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
close $source

# Clock the en and core reset registers about 20 ps before the registers'
# mean at SS. en registers sym_in_valid, so sign-off holds it within 5% of
# the period of the mean, and the early side of that window leaves the most
# of the period for the path into the tiles' root clock gates. The tree
# builder had put it on a leaf 100 ps after the mean. The nets below are
# tried directly and through up to three buffers of its own, and the one
# whose arrival (midway between early and late, as sign-off counts it) comes
# nearest the target is kept.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - 20.0}]
set register [$block findInst {u_core_control/en$_DFF_P_}]
set clock_pin [$register findITerm CLK]
lassign [$clock_pin getAvgXY] found x y
set dbu [$block getDbUnitsPerMicron]
proc en_arrival {} {
  estimate_parasitics -placement
  set pin [get_pins {u_core_control/en$_DFF_P_/CLK}]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return 1e9
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}
# Read every ungated clock-tree net's arrival once, then try the chains on
# the few nets whose arrival lies nearest before the target. On the outline
# at the die-area goal the register tree's leaves near the centre came at
# 601 ps against a mean of 555 ps, so upper levels of both trees are searched
# too, and a chain's first buffer stands beside the net's driver when that
# is far from the register.
proc net_arrival {inst} {
  set pin [get_pins [$inst getName]/Y]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return 1e9
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}
sta::worst_slack_cmd max
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  lassign [$inst getLocation] lx ly
  set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
  set arrival [net_arrival $inst]
  if {$distance <= 150.0 && $arrival < $target} {
    lappend candidates [list [[$inst findITerm Y] getNet] $distance [expr {$target - $arrival}] $lx $ly]
  }
}
set candidates [lrange [lsort -real -index 2 $candidates] 0 5]
utl::info FLW 981 "Clock: [llength $candidates] register-tree nets tried for the en register, the nearest [format %.0f [lindex $candidates 0 2]] ps before the target"
# A chain of buffers from a clock-tree net to the en register's clock pin
proc en_chain {net masters x y near_x near_y} {
  set block [ord::get_db_block]
  set previous $net
  set index 0
  foreach master $masters {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] en_clock_buffer_$index]
    if {$index == 0} {
      $cell setLocation $near_x $near_y
    } else {
      $cell setLocation [expr {$x + 1080 * $index}] $y
    }
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block en_clock_$index]
    $previous setSigType CLOCK
    [$cell findITerm Y] connect $previous
    incr index
  }
  [[$block findInst {u_core_control/en$_DFF_P_}] findITerm CLK] connect $previous
}
proc en_unchain {masters} {
  set block [ord::get_db_block]
  [[$block findInst {u_core_control/en$_DFF_P_}] findITerm CLK] disconnect
  for {set index 0} {$index < [llength $masters]} {incr index} {
    odb::dbInst_destroy [$block findInst en_clock_buffer_$index]
    odb::dbNet_destroy [$block findNet en_clock_$index]
  }
}
set chains {
  {} {BUFx2_ASAP7_75t_L} {BUFx4_ASAP7_75t_L} {BUFx6f_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L} {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}
set best ""
set best_error 1e18
foreach candidate $candidates {
  lassign $candidate net distance lead near_x near_y
  foreach masters $chains {
    # Join a far net only through a buffer beside its driver
    if {$distance > 30.0 && [llength $masters] == 0} {
      continue
    }
    if {$distance <= 30.0} {
      set near_x $x
      set near_y $y
    }
    en_chain $net $masters $x $y $near_x $near_y
    set arrival [en_arrival]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $masters $arrival $distance $near_x $near_y]
    }
    en_unchain $masters
  }
}
if {$best eq ""} {
  utl::error FLW 978 "Clock: no clock-tree net within 150 um of the en register arrives before the target"
}
lassign $best net masters arrival distance near_x near_y
en_chain $net $masters $x $y $near_x $near_y
set clock_pin [$register findITerm CLK]

# The core reset register, whose OR with en drives the same tree, is clocked
# with it
[[$block findInst {u_core_control/core_reset$_DFF_P_}] findITerm CLK] connect [$clock_pin getNet]
set arrival [en_arrival]
utl::info FLW 977 "Clock: core reset register on [[$clock_pin getNet] getName], with en"
utl::info FLW 979 "Clock: en register on [$net getName] through [llength $masters] buffers of its own ($masters), [format %.1f $distance] um away; clocked at [format %.0f $arrival] ps at SS against the registers' mean of [format %.0f $mean] ps"
if {abs($arrival - $mean) > 30.0} {
  utl::error FLW 980 "Clock: the en register is clocked [format %.0f [expr {$arrival - $mean}]] ps from the mean"
}

# Give the far sinks of each clock net a buffer beside them. Sign-off limits
# the clock slew to 60 ps at TT, and on the routed top of e3d7162 the worst
# clock pins sat 75 to 120 um from their leaf buffers (147 ps at
# u_output/sym_out_valid, 108 pins over); up to twelve sinks within 25 um
# of each other share one buffer.
set reach 40.0
set reach_master BUFx6f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength [$net getITerms]] - 1} {
    continue
  }
  incr split_nets
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach member $far {
      lassign $member iterm x y
      if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= 25.0 && [llength $group] < 12} {
        lappend group $member
      } else {
        lappend rest $member
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $reach_master] "clock_reach_[incr split_buffers]"]
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clock_reach_$split_buffers"]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
}
global_connect
utl::info FLW 962 "Clock reach: $split_buffers buffers beside the far sinks of $split_nets clock nets"

# Balance the port registers on the platform's clock wire estimate, which
# the tree builder ran without. Read with it after placement, the port
# registers of a1b9a95 came within 2 ps of the routed top's worst port skew
# at SS (80.4 against 82.5 ps); read with M5's, a tree balanced to 36 ps
# read 57 ps on the platform's and 94 ps on global route parasitics.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/cpr_top/clock_ports.tcl

# Allow the hold delay cells for repair, because the SRAM inputs and the
# boundary paths need thousands of plain buffers otherwise.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Keep the repair off the soft bits' port nets, as at global route: the
# tree's hold repair in the run of 3c05aee put a BUFx2 at the far end of
# soft_in_data[171]'s 170 um net (0.97 ns of input slew, the worst slew
# pin, and 170 ps of the -263 ps setup miss at sign-off)
set port_nets {}
foreach port [get_ports {soft_in_data[*] soft_in_valid soft_out_data[*] soft_out_valid}] {
  set net [$block findNet [get_full_name $port]]
  if {$net ne "NULL"} {
    lappend port_nets [get_nets [$net getName]]
  }
}
if {[llength $port_nets] != 1154} {
  utl::error FLW 970 "Clock: expected 1154 soft-bit port nets, found [llength $port_nets]"
}
source $::env(PROJECT_DIR)/flow/cpr_top/strip_wires.tcl
set port_nets [concat $port_nets [strip_wires]]
set_dont_touch $port_nets
source $::env(PROJECT_DIR)/flow/lib/post_cts.tcl
unset_dont_touch $port_nets
