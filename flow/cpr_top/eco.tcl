# cpr_top routed ECO

# Swap threshold-voltage flavours only. The kit's LVT, RVT and SLVT cells
# differ only in their implant layers, so the wires stand. The data rounds
# start in a run of their own, because the SDC picks the register that its
# port budgets count from when it is read, and after the clock swaps a
# fresh read picks another.
set round $::env(ECO_ROUND)
if {$round eq "clock"} {
  set source_db 6_1_fill.odb
  set result_db 6_1_eco_clock.odb
} elseif {$round eq "data"} {
  set source_db 6_1_eco_clock.odb
  set result_db 6_1_eco.odb
} else {
  utl::error FLW 988 "ECO: ECO_ROUND must be clock or data, not '$round'"
}
utl::info FLW 989 "ECO: $round round on $::env(RESULTS_DIR)/$source_db"
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$source_db
# Parasitics ahead of the SDC, which picks the register that its port
# budgets count from by the clock arrivals that it finds when it is read:
# read after it, the rounds of 8772182 timed the port paths from another
# register and read -2.6 ps of hold where sign-off read -33.4 ps
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/cpr_top/tile_view_margin.tcl
if {$round eq "clock"} {
  set swap_log [open $::env(REPORTS_DIR)/eco.txt w]
  puts $swap_log "# Threshold-voltage swaps of the routed ECO (flow/cpr_top/eco.tcl): round instance from to"
} else {
  set swap_log [open $::env(REPORTS_DIR)/eco.txt a]
}

set corners {slow fast typical}
set db [ord::get_db]
set limit [expr {0.05 * 941.0}]
set clock_target 38.0
set setup_guard 25.0
set hold_guard 12.0
set slvt_cap 0.30
# The rounds aim above zero, because this session loads three corners and
# the SDC then counts the port budgets from the register nearest the mean at
# all of them, not at each alone as sign-off does: on the top of 06eef44 the
# rounds read the slow corner's reference register 2.7 ps earlier than
# sign-off did (652.0 against 654.7 ps), and ended at -2.0 ps of setup where
# sign-off read -4.7 ps, with four north-stage registers at +0.8 to +1.4 ps
# here and -1.3 to -1.9 ps there. Hold read 0.4 ps optimistic at FF.
set setup_target 5.0
set hold_target 2.0

proc eco_info {text} { utl::info FLW 990 "ECO: $text" }

proc variant {master vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name]} { return "" }
  return $name
}
proc vt_of {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { return "" }
  return $vt
}
proc swappable {inst} {
  set m [[$inst getMaster] getName]
  if {[vt_of $m] eq ""} { return 0 }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $m]} { return 0 }
  return 1
}
proc swap {round inst vt} {
  global db swap_log
  set old [[$inst getMaster] getName]
  set new [variant $old $vt]
  set master [$db findMaster $new]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  puts $swap_log "$round [$inst getName] $old $new"
  return 1
}
proc slvt_share {} {
  set all 0; set sl 0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m getType] ne "CORE"} continue
    incr all
    if {[string match *_ASAP7_75t_SL [$m getName]]} { incr sl }
  }
  return [expr {double($sl) / $all}]
}
proc slack_text {} {
  return "setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

# ---------------------------------------------------------------- clock
set inputs {}
foreach p [get_ports * -filter "direction == input"] {
  if {[get_full_name $p] ni {clk apb_pclk}} { lappend inputs $p }
}
set port_regs [dict create]
foreach inst [get_fanout -from $inputs -endpoints_only -only_cells -flat] { dict set port_regs [get_full_name $inst] $inst }
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] { dict set port_regs [get_full_name $inst] $inst }

proc clock_path {inst} {
  set path {}
  set pin [$inst findITerm CLK]
  for {set d 0} {$d < 40} {incr d} {
    if {$pin eq "NULL"} break
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
    set drv NULL
    foreach it [$net getITerms] { if {[$it getIoType] eq "OUTPUT"} { set drv [$it getInst] } }
    if {$drv eq "NULL"} break
    lappend path $drv
    if {[string match ICG* [[$drv getMaster] getName]]} { set pin [$drv findITerm CLK] } else { set pin [$drv findITerm A] }
  }
  return $path
}
# deviation of each port register of clk from the registers' mean, at each corner, in ps
proc port_deviations {} {
  global port_regs corners
  lassign [::clock_arrival::measure clk] name pins means
  set devs [dict create]
  dict for {pin c} $pins {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $port_regs $inst]} continue
    set d {}
    foreach corner $corners { lappend d [expr {([dict get $c $corner] - [dict get $means $corner]) * 1e12}] }
    dict set devs $inst $d
  }
  return $devs
}
proc port_text {devs} {
  global corners limit
  set text {}
  set i 0
  foreach corner $corners {
    set lo 1e9; set hi -1e9; set over 0
    dict for {inst d} $devs {
      set v [lindex $d $i]
      set lo [expr {min($lo, $v)}]; set hi [expr {max($hi, $v)}]
      if {abs($v) > $limit} { incr over }
    }
    lappend text "$corner [format %.1f $lo] to [format %.1f $hi] ps ($over over)"
    incr i
  }
  return [join $text {, }]
}

set paths [dict create]
dict for {name sinst} $port_regs {
  set inst [sta::sta_to_db_inst $sinst]
  if {$inst eq "NULL" || $inst eq "" || [$inst findITerm CLK] eq "NULL"} continue
  dict set paths $name [clock_path $inst]
}
eco_info "before: [slack_text]; SLVT [format %.1f [expr {100 * [slvt_share]}]]%"
set devs [port_deviations]
eco_info "port registers before: [port_text $devs]"
set clock_swaps 0
set last_over 1000000
for {set pass 0} {$round eq "clock" && $pass < 8} {incr pass} {
  array unset lo_e; array unset hi_e; array unset lo_l; array unset hi_l; array unset obj
  dict for {name d} $devs {
    if {![dict exists $paths $name]} continue
    set e [tcl::mathfunc::min {*}$d]; set l [tcl::mathfunc::max {*}$d]
    foreach node [dict get $paths $name] {
      set n [$node getName]
      set obj($n) $node
      if {![info exists lo_e($n)]} { set lo_e($n) $e; set hi_e($n) $e; set lo_l($n) $l; set hi_l($n) $l; continue }
      set lo_e($n) [expr {min($lo_e($n), $e)}]; set hi_e($n) [expr {max($hi_e($n), $e)}]
      set lo_l($n) [expr {min($lo_l($n), $l)}]; set hi_l($n) [expr {max($hi_l($n), $l)}]
    }
  }
  set picks [dict create]
  dict for {name d} $devs {
    # The en register's clock is placed on purpose (clock_leaves.tcl): the
    # run of b885f59 put its two buffers of its own in RVT, and the enable
    # path into u_tile7's root clock gates missed by 62.8 ps in flat timing
    if {![dict exists $paths $name] || $name eq {u_core_control/en$_DFF_P_}} continue
    set e [tcl::mathfunc::min {*}$d]; set l [tcl::mathfunc::max {*}$d]
    if {$e < -$clock_target} {
      set want R
    } elseif {$l > $clock_target} {
      set want SL
    } else {
      continue
    }
    # the deepest cell still in LVT whose port registers all lean the same way
    foreach node [dict get $paths $name] {
      set n [$node getName]
      set vt [vt_of [[$node getMaster] getName]]
      if {$vt ne "L" || [string match ICG* [[$node getMaster] getName]]} continue
      if {$want eq "R" && $hi_l($n) < $limit - 12 && $hi_e($n) < -5} { dict set picks $n R; break }
      if {$want eq "SL" && $lo_e($n) > -$limit + 12 && $lo_l($n) > 5} { dict set picks $n SL; break }
      break
    }
  }
  if {![dict size $picks]} break
  set count 0
  dict for {n vt} $picks { incr count [swap clock $obj($n) $vt] }
  incr clock_swaps $count
  set devs [port_deviations]
  eco_info "clock pass $pass: $count tree cells swapped; [port_text $devs]"
  # stop once a pass leaves as many port registers over as the one before
  set over 0
  dict for {inst d} $devs {
    foreach v $d { if {abs($v) > $limit} { incr over; break } }
  }
  if {$pass > 0 && $over >= $last_over} break
  set last_over $over
}
if {$round eq "clock"} {
  eco_info "clock round: $clock_swaps tree cells swapped; [slack_text]"
  close $swap_log
  write_db $::env(RESULTS_DIR)/$result_db
  exit 0
}

# ---------------------------------------------------------------- data paths
# The output pins and cells on the worst path to each failing endpoint,
# collected before any property is asked, since a new search invalidates
# the path ends
proc failing_paths {side target} {
  set lists {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    set cells {}
    foreach pin [[$end path] pins] {
      # the data path only: a propagated clock's path holds the tree too
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} continue
      lappend cells [list $pin [sta::sta_to_db_inst [$pin instance]]]
    }
    lappend lists $cells
  }
  return $lists
}
# One cell a failing path a pass, the one with the most slack on the other
# side, one Vt step slower (hold) or faster (setup), while that slack stays
# above the guard
proc data_round {side guard passes target} {
  global slvt_cap
  set total 0
  set other [expr {$side eq "min" ? "slack_max" : "slack_min"}]
  set steps [expr {$side eq "min" ? {SL L L R} : {R L L SL}}]
  set stalled 0
  set last -1e9
  for {set pass 0} {$pass < $passes} {incr pass} {
    set lists [failing_paths $side $target]
    if {![llength $lists]} break
    if {$side eq "max" && [slvt_share] > $slvt_cap} {
      eco_info "setup: SLVT at [format %.1f [expr {100 * [slvt_share]}]]%, no more swaps"
      break
    }
    set picks [dict create]
    foreach cells $lists {
      set best ""
      set best_slack $guard
      foreach pair $cells {
        lassign $pair pin inst
        if {[dict exists $picks [$inst getName]] || ![swappable $inst]} continue
        set vt [vt_of [[$inst getMaster] getName]]
        if {![dict exists $steps $vt]} continue
        set slack [get_property $pin $other]
        if {$slack > $best_slack} { set best_slack $slack; set best [list $inst [dict get $steps $vt]] }
      }
      if {$best ne ""} { dict set picks [[lindex $best 0] getName] $best }
    }
    set count 0
    dict for {n pick} $picks { incr count [swap [expr {$side eq "min" ? "hold" : "setup"}] {*}$pick] }
    incr total $count
    eco_info "[expr {$side eq "min" ? "hold" : "setup"}] pass $pass: [llength $lists] failing endpoints, $count cells swapped; [slack_text]"
    if {!$count} break
    # stop after two passes that gained less than half a picosecond
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    if {$pass > 0 && $worst < $last + 0.5} {
      incr stalled
      if {$stalled >= 2} break
    } else {
      set stalled 0
    }
    set last $worst
  }
  return $total
}
# A clock gate whose enable misses with no cell of its data path left to
# swap takes its setup from its own clock:
# the buffer that drives the gate's clock pin alone steps to a slower
# flavour (SLVT to LVT to RVT) and keeps the step while the enable gains,
# hold stays above its target or its value before the step, and no more port
# registers stand over the bound. On the top of 06eef44 the enable of the
# feeder's column-2 gate (u_feeder/u_feeder_gate/u_icg_column2/ENA) read
# -4.7 ps at sign-off, on a path of sym_in_valid, an AND2, two buffers and
# 215 um of wire, all in SLVT; with its clock buffer clock_reach_5 in RVT, a
# one-corner session at each corner read +3.6 ps at SS, hold unchanged, and
# the gate's registers, early port registers, 10 ps later (port registers
# over at SS 163 -> 151)
proc port_over {} {
  global limit
  set over 0
  dict for {inst d} [port_deviations] {
    foreach v $d { if {abs($v) > $limit} { incr over; break } }
  }
  return $over
}
proc gate_clock_steps {} {
  global setup_target hold_target
  # names and cells first, then properties (see failing_paths)
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target] {
    set pin [[$end path] pin]
    if {[$pin is_top_level_port] || ![string match */ENA [get_full_name $pin]]} continue
    set cells {}
    foreach p [[$end path] pins] {
      if {[$p is_top_level_port] || [sta::pin_direction $p] ne "output" || [sta::is_clock $p]} continue
      lappend cells [sta::sta_to_db_inst [$p instance]]
    }
    lappend ends [list [get_full_name $pin] [sta::sta_to_db_inst [$pin instance]] $cells]
  }
  set gates {}
  foreach item $ends {
    lassign $item pin_name inst cells
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    # only where the setup passes would find no data cell to swap
    set open 0
    foreach cell $cells {
      if {[swappable $cell] && [vt_of [[$cell getMaster] getName]] ne "SL"} { set open 1 }
    }
    if {!$open} { lappend gates [list $pin_name $inst] }
  }
  set kept 0
  foreach pair $gates {
    lassign $pair pin_name gate
    set net [[$gate findITerm CLK] getNet]
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "NULL" || $loads != 1 || ![swappable $driver]} {
      eco_info "gate clock: $pin_name keeps its clock (no buffer of its own)"
      continue
    }
    foreach {from to} {SL L L R} {
      set enable [get_property [get_pins $pin_name] slack_max]
      if {$enable >= $setup_target} break
      if {[vt_of [[$driver getMaster] getName]] ne $from} continue
      set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
      set over [port_over]
      swap gate $driver $to
      set gained [get_property [get_pins $pin_name] slack_max]
      set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
      set over_after [port_over]
      set text "enable [format %.1f $enable] -> [format %.1f $gained] ps, hold [format %.1f $hold] -> [format %.1f $hold_after] ps, port registers over $over -> $over_after"
      if {$gained <= $enable || $hold_after < min($hold, $hold_target) || $over_after > $over} {
        swap gate $driver $from
        eco_info "gate clock: [$driver getName] back to $from ($text)"
        break
      }
      incr kept
      eco_info "gate clock: [$driver getName] $from -> $to for $pin_name ($text)"
    }
  }
  return $kept
}
# The steps come ahead of the setup passes, since the gate's registers then
# launch later too: the trial on the top of 06eef44 with the step to RVT
# after them read u_tile3/raw_data[44] at -3.6 ps with the tile view margin
set hold_swaps [data_round min $setup_guard 6 $hold_target]
set gate_steps [gate_clock_steps]
set setup_swaps [data_round max $hold_guard 10 $setup_target]
set hold_swaps2 [data_round min $setup_guard 3 $hold_target]
# The driver of each net whose sink sees over 310 ps of slew (sign-off
# allows 320 ps) takes the SLVT flavour, the last remedy that needs no
# route: on the top of 216cfe1 four such pins read 321 to 333 ps
set slew_swaps 0
foreach pin [get_pins *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 310.0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[swappable $inst] && [vt_of [[$inst getMaster] getName]] ne "SL"} {
      incr slew_swaps [swap slew $inst SL]
    }
  }
}
eco_info "slew round: $slew_swaps drivers to SLVT; [slack_text]"
eco_info "data rounds: [expr {$hold_swaps + $hold_swaps2}] cells slower for hold, $setup_swaps faster for setup, $gate_steps clock gate clock steps"
set devs [port_deviations]
eco_info "after: [slack_text]; SLVT [format %.1f [expr {100 * [slvt_share]}]]%; port registers [port_text $devs]"
close $swap_log
write_db $::env(RESULTS_DIR)/$result_db
