# cpr_top routed fork ECO, one round on the routed ECOs' database, routed
# again incrementally
#
# Not part of the flow. This script runs as a stage of make top-final at
# 7bed15b (flow/flow.mk of that commit, database 6_1_forked.odb between the
# routed ECOs and the threshold-voltage rounds; the DRC ECO follows it
# instead of the hold ECO). Its version of 6783c1b made a top that met
# hold, left no router marker and had 10 pins over their capacitance limit,
# but had 88 pins over the slew limit at SS and port skew 65.1 ps at SS
# (run record Top on the outline of the area goal, section The fork ECO
# without clock twins). The version of 7bed15b takes the write pairs ahead of
# the delay-cell moves, gives every changed net of 25 um or more a strong
# driver in two passes around the hold step, and starts the slow-net step
# at 280 ps. Both of its runs stopped in their route (same run record,
# section Fork ECO with strong drivers), so no top of it is measured.
#
# The hold ECO's resizer puts a delay cell at the driver of the net that it
# repairs. On the routed top with the SRAM hold margin (flow of 05d0460 with
# the hold ECO's edge-strip rule) that put the write data's delay cells
# ahead of the branch to a tile: hold23691, an HB4xp67, drove 224 um of wire
# (40.2 fF) to u_tile3/raw_data[32]'s buffer and to the east second-stage
# pair, and the tile path missed setup by 70.1 ps at SS. The delay cells of
# the second-stage even SRAMs (placed MY, pins on their east edge) stood
# 36 um west of their pins, so their nets went round the SRAM, and the nets
# into them, driven by BUFx3 and BUFx5 buffers, ran 80 um spans over 210 to
# 280 um of wire, half of it on M2 and M3. Such nets held the 17 outputs
# over their capacitance limit and most of the 58 pins over the slew limit.
# The feeder's column-2 and column-3 clock gate enables missed setup by
# 54.9 and 46.8 ps, their chain's 104 um net from the AND gate's BUFx16f
# running 72 um on M2. On the same top, 238 of the 1,361 hold buffers on the
# write data fed a single SRAM pin.
#
# The round leaves the clock tree alone: clock leaves given a twin driver in
# this round, and routed again, took the output stage's column-1 clock late
# (hold -20.5 ps at FF, port skew 95.4 ps at SS; run record Top on the
# outline of the area goal, section The fork ECO).
#
# Steps, each decided on the extraction that the session starts from:
#   gate enables   the nets of a failing clock gate enable's buffer chain
#                  route again on M5 to M7
#   slow nets      a net that a load sees at over 300 ps at SS: its buffer
#                  or inverter grows, its delay cell moves to its loads, and
#                  it routes again on M5 to M7
#   tile forks     a delay cell that serves an SRAM and stands ahead of a tile
#                  input with under 30 ps of setup goes; the SRAM pins behind
#                  it get their hold back at the pins
#   delay cells    a delay cell whose endpoints are all SRAM pins and whose
#                  net spans over 20 um moves to the middle of its loads
#   write pairs    where the even and odd SRAM pins of a write bit hang on
#                  nets of their own, the pin with less hold moves to the
#                  other's net and the cells that served it alone go
#   drivers        a buffer driving a changed net of over 30 um that its
#                  loads see at over 150 ps grows to BUFx12f
#   hold           every SRAM input keeps 8 ps over its 58 ps of hold
#                  uncertainty at SS, TT and FF, every other endpoint 2 ps,
#                  with delay cells beside the pins
#   markers        the nets of the last route's markers route again
# Each net whose pins change is made anew (same pins, new name), so that the
# session holds no stale extracted network for it, and it carries an
# estimate of its wire as a load (0.24 fF a micron of its span) until the
# route. A new net spanning over 15 um routes on M5 to M7: the incremental
# global route takes the clock layers (M5 and up here) for a net marked
# clock, so such a net is marked clock for the route and signal again
# after it. The mend ECO of bd95d53 moved the same kind of cells, and its
# incremental route ran nets of 100 to 300 um on M2 and M3 even with those
# layers at 15% of their capacity.
set results $::env(RESULTS_DIR)
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/6_1_fill.odb

# Read the parasitics ahead of the SDC, which picks the register that its
# port budgets count from by the clock arrivals it finds
foreach corner {slow fast typical} {
  read_spef -corner $corner $results/6_1_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/cpr_top/tile_view_margin.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS_DIR)/eco_fork.txt w]
puts $log "# Routed fork ECO of cpr_top (flow/cpr_top/eco_fork.tcl): step instance detail"

proc info_line {text} { utl::info FLW 950 "Fork ECO: $text" }
proc ps {v} { return [format %.1f [expr {$v * 1e12}]] }
proc um {v} { return [format %.1f [expr {double($v) / $::dbu}]] }
proc slack_text {} {
  set text {}
  foreach corner {slow fast typical} {
    set scene [sta::find_scene $corner]
    lappend text "$corner setup [ps [sta::worst_slack_scene $scene max]] hold [ps [sta::worst_slack_scene $scene min]] ps"
  }
  return [join $text ", "]
}

# Track the cells that move or change, and their nets
set touched_insts [dict create]
set touched_nets [dict create]
proc touch_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] $net }
}
proc touch_inst {inst} {
  dict set ::touched_insts [$inst getName] $inst
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  foreach iterm [$inst getITerms] { touch_net [$iterm getNet] }
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc sta_pin {iterm} { return [get_pins [pin_name $iterm]] }
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}
proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_delay_cell {inst} { return [string match HB*xp67_ASAP7_75t_* [master_of $inst]] }
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [master_of $inst]] }
proc is_sram {inst} { return [string match fakeram* [master_of $inst]] }
proc is_tile {inst} { return [expr {[master_of $inst] eq "cpr_tile"}] }
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}
# The pin's own location, which odb takes through the instance's orientation
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}
# Whether every endpoint behind this output, through buffers, is an SRAM pin
proc sram_only {net {depth 0}} {
  if {$depth > 40} { return 0 }
  set loads [input_loads $net]
  if {![llength $loads] || [llength [$net getBTerms]]} { return 0 }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_sram $inst]} continue
    if {![is_buffer $inst]} { return 0 }
    if {![sram_only [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} { return 0 }
  }
  return 1
}
# Whether some endpoint behind this output, through buffers, is an SRAM pin
proc reaches_sram {net {depth 0}} {
  if {$depth > 40} { return 0 }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_sram $inst]} { return 1 }
    if {[is_buffer $inst] && [reaches_sram [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}
proc distance {a b} {
  lassign [pin_xy $a] ax ay
  lassign [pin_xy $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [input_loads $net] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc worst_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < $worst} { set worst $value }
  }
  return $worst
}

# ---------------------------------------------------------------- new nets
# A net whose pins change is made anew with the same pins, and the new net
# carries its wire estimate as a load: 0.24 fF a micron of its span, the
# extraction's M5 capacitance with a fifth more for detours. A net so made
# that spans over 15 um routes on M5 to M7 (marked clock for the global
# route, see below).
set wire_cap_per_um 0.24
set upper_span 15.0
set fresh 0
set upper_nets [dict create]
proc estimate_net {net} {
  global wire_cap_per_um dbu
  set span [expr {[hpwl $net] / double($dbu)}]
  set_load [expr {$wire_cap_per_um * $span}] [get_nets [$net getName]]
  return $span
}
proc renew_net {net} {
  global block fresh
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return $net }
  set iterms [$net getITerms]
  incr fresh
  set new [odb::dbNet_create $block eco_fork_net_$fresh]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new
  }
  dict unset ::touched_nets [$net getName]
  odb::dbNet_destroy $net
  touch_net $new
  return $new
}

# Open the incremental global route, with the clock layers from M5
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M5-M8
# and M2 to M7 at their whole capacity. With the stock 25% taken off, the
# existing routes leave the incremental route little room: in a dry run of
# this round (ECO_FORK_DRY) its 147 new nets over 15 um ran a median 1.50
# times their span and 59 of them over twice (the enable chain's 131 um net
# 445 um, against 170 um in the main route); with M4 or M6 as the lowest
# layer, the same. At whole capacity the median was 1.15 and 9 ran over
# twice (the enable net 153 um).
set_global_routing_layer_adjustment M2-M7 0.0
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
info_line "before: [slack_text]"

# ---------------------------------------------------------------- decisions
# Gate enables: the nets of each failing enable's buffer chain, back to the
# first cell that is not a buffer
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICGx* [master_of $inst]]} continue
  set ena [$inst findITerm ENA]
  set net [$ena getNet]
  if {$net eq "NULL"} continue
  set slack [get_property [sta_pin $ena] slack_max]
  if {$slack eq "" || $slack >= 5.0} continue
  set chain {}
  for {set depth 0} {$depth < 10} {incr depth} {
    if {[llength [$net getBTerms]]} break
    lappend chain [$net getName]
    dict set enable_nets [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [master_of [$driver getInst]]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  puts $log "gate_enable [pin_name $ena]: setup [format %.1f $slack] ps, chain nets [join $chain {, }]"
}

# Tile forks: a delay cell that reaches an SRAM, on the buffer chain ahead of
# a tile input with under 30 ps of setup at SS (the session's tile clock pins
# carry the 50 ps tile view margin)
set fork_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_tile $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slack [get_property [sta_pin $iterm] slack_max]
    if {$slack eq "" || $slack >= 30.0} continue
    set walk $net
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [driver_of $walk]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![is_buffer $cell]} break
      if {[is_delay_cell $cell] && [reaches_sram [[$cell findITerm Y] getNet]]} {
        dict set fork_cells [$cell getName] [list [pin_name $iterm] $slack]
      }
      set walk [[$cell findITerm A] getNet]
    }
  }
}

# Slow nets: a net whose load sees over 300 ps at SS (sign-off's limit is
# 320 ps). A buffer or inverter driving one grows, a delay cell driving one
# moves to its loads, and the net routes again on M5 to M7 (a soft-bit or
# strip wire too, whose route the hold ECO leaves alone: routed again with
# M2 to M4 open, such nets at the die's edge strip ran 356 to 630 um for
# spans of 181 to 207 um)
set slow_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $slow_nets [$net getName]]} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > 280.0} { dict set slow_nets [$net getName] [list $net $slew] }
  }
}

# ---------------------------------------------------------------- gate enables
set renewed_enables 0
dict for {name _} $enable_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set new [renew_net $net]
  if {$new ne $net} {
    incr renewed_enables
    dict set upper_nets [$new getName] 1
    puts $log "gate_enable_net $name -> [$new getName], [um [hpwl $new]] um span, on M5 to M7"
  }
}
info_line "gate enables: $renewed_enables nets of [dict size $enable_nets] chain nets made anew on M5 to M7"

# ---------------------------------------------------------------- slow nets
# Wire on M2 and M3, whose resistance is twice M5's or more
proc low_metal_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set total 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer in {M2 M3} && [llength $last]} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer ""
    }
  }
  return $total
}
# A buffer beside a slow net's driver takes all its loads
set slow_buffered 0
proc buffer_after {net driver master label} {
  global slow_buffered dbu log
  lassign [pin_xy $driver] x y
  incr slow_buffered
  set name eco_fork_slew_$slow_buffered
  set loads [lmap iterm [input_loads $net] {sta_pin $iterm}]
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  set buffer [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
  if {$buffer eq "NULL" || [master_of [$buffer getInst]] ne $master} {
    utl::error FLW 953 "Fork ECO: no $master drives the loads of [$net getName] after insert_buffer"
  }
  touch_inst [$buffer getInst]
  puts $log "$label, [[$buffer getInst] getName] $master after it"
}
set slow_grown 0
set slow_moved 0
set slow_renewed 0
dict for {name entry} $slow_nets {
  lassign $entry net slew
  if {[$block findNet $name] eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    puts $log "slow_net_skip $name: [format %.1f $slew] ps, no driver"
    continue
  }
  set inst [$driver getInst]
  set master [master_of $inst]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { set vt R }
  set span [hpwl $net]
  if {[is_delay_cell $inst]} {
    # a delay cell moves to its loads, or, within 20 um of them, gets a
    # buffer after it: an HB4xp67 read 345 ps at two loads 13 um apart
    if {$span > 20 * $dbu} {
      set sx 0
      set sy 0
      set n 0
      foreach iterm [input_loads $net] {
        lassign [pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
      set cell [$inst getMaster]
      $inst setLocation [expr {round($sx / $n - [$cell getWidth] / 2.0)}] [expr {round($sy / $n - [$cell getHeight] / 2.0)}]
      touch_inst $inst
      incr slow_moved
      puts $log "slow_net $name: [format %.1f $slew] ps, delay cell [$inst getName] moved to its loads ([um $span] um span)"
    } elseif {$span > 2 * $dbu} {
      buffer_after $net $driver BUFx4f_ASAP7_75t_$vt "slow_net $name: [format %.1f $slew] ps, delay cell [$inst getName] [um $span] um from its loads"
    } else {
      puts $log "slow_net_skip $name: [format %.1f $slew] ps, delay cell [$inst getName] beside its loads"
    }
    continue
  }
  # a fixed cell (a soft_in landing buffer) keeps its size, since
  # legalization would move it from its place
  if {[$inst getPlacementStatus] ne "FIRM" && [regexp {^BUFx(2|3|4|4f|5|6f|8|10)_ASAP7_75t_(L|R|SL)$} $master]} {
    $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_$vt]
    touch_inst $inst
    incr slow_grown
    puts $log "slow_net $name: [format %.1f $slew] ps, [$inst getName] $master -> BUFx12f_ASAP7_75t_$vt"
  } elseif {[$inst getPlacementStatus] ne "FIRM" && [regexp {^INVx(1|2|3|4|5|6|8)_ASAP7_75t_(L|R|SL)$} $master]} {
    $inst swapMaster [$db findMaster INVx11_ASAP7_75t_$vt]
    touch_inst $inst
    incr slow_grown
    puts $log "slow_net $name: [format %.1f $slew] ps, [$inst getName] $master -> INVx11_ASAP7_75t_$vt"
  } elseif {![regexp {^(BUF|INV)} $master] && [$inst getPlacementStatus] ne "FIRM" && ![llength [$net getBTerms]]} {
    # a register or gate gets a buffer beside it
    buffer_after $net $driver BUFx6f_ASAP7_75t_$vt "slow_net $name: [format %.1f $slew] ps, driver [$inst getName] ($master)"
  } elseif {[low_metal_length $net] > 30 * $dbu} {
    # a strong driver's net routes again on M5 to M7 only where it runs over
    # 30 um on M2 and M3: routed again, soft-bit wires with under that
    # (wire10332's, 311 ps) came out 175 um longer, at 776 ps
    touch_net $net
    incr slow_renewed
    puts $log "slow_net $name: [format %.1f $slew] ps, driver [$inst getName] ($master) kept, [um [low_metal_length $net]] um on M2 and M3, routed again"
  } else {
    puts $log "slow_net_skip $name: [format %.1f $slew] ps, driver [$inst getName] ($master) kept, [um [low_metal_length $net]] um on M2 and M3, left"
  }
}
info_line "slow nets: [dict size $slow_nets] nets over 300 ps at SS, $slow_grown drivers grown, $slow_moved delay cells moved, $slow_buffered buffered, $slow_renewed routed again"

# ---------------------------------------------------------------- tile forks
set removed 0
dict for {name entry} $fork_cells {
  set cell [$block findInst $name]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads [input_loads $output]
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict unset touched_insts $name
  dict unset touched_nets [$output getName]
  odb::dbNet_destroy $output
  odb::dbInst_destroy $cell
  touch_net $input
  incr removed
  puts $log "tile_fork $name removed: ahead of [lindex $entry 0] ([format %.1f [lindex $entry 1]] ps of setup), [llength $loads] loads to [$input getName]"
}
info_line "tile forks: $removed delay cells ahead of tile inputs removed"

# ---------------------------------------------------------------- write pairs
# A write bit's hold buffers go once per SRAM pair, ahead of the fork to its
# even and odd SRAM: where the two pins of a pair hang on nets of their own
# below their last common net, the pin with less hold slack moves to the
# other's net, and the cells that served it alone go. On the top of 05d0460, 238 of
# the 1,361 hold buffers on the write data fed a single SRAM pin
# (runs/probes/pin_slack.tcl, WRITEHOLD_SINGLE lines), from the flow's
# hold repair and from the hold ECO. The hold step below then restores the
# margin with one cell for both pins.
proc upstream_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}
set merged 0
set pair_skips 0
set pair_removed 0
foreach even [$block getInsts] {
  if {![is_sram $even] || ![regexp {^(.*)_even/u_macro$} [$even getName] -> stem]} continue
  set odd [$block findInst ${stem}_odd/u_macro]
  if {$odd eq "NULL"} continue
  foreach even_iterm [$even getITerms] {
    set pin [[$even_iterm getMTerm] getName]
    if {![string match wd_in* $pin]} continue
    set odd_iterm [$odd findITerm $pin]
    if {[$even_iterm getNet] eq "NULL" || [$odd_iterm getNet] eq "NULL" || [$even_iterm getNet] eq [$odd_iterm getNet]} continue
    set even_chain [upstream_nets $even_iterm]
    set odd_chain [upstream_nets $odd_iterm]
    set common NULL
    foreach net $even_chain {
      if {[lsearch -exact $odd_chain $net] >= 0} {
        set common $net
        break
      }
    }
    if {$common eq "NULL"} {
      puts $log "pair_skip [pin_name $even_iterm]: no common net with [pin_name $odd_iterm]"
      incr pair_skips
      continue
    }
    set even_hold [get_property [sta_pin $even_iterm] slack_min]
    set odd_hold [get_property [sta_pin $odd_iterm] slack_min]
    if {$even_hold >= $odd_hold} {
      lassign [list $even_iterm $odd_iterm] keep drop
    } else {
      lassign [list $odd_iterm $even_iterm] keep drop
    }
    if {[get_property [sta_pin $keep] slack_max] < 30.0} {
      puts $log "pair_skip [pin_name $drop]: [pin_name $keep] has [format %.1f [get_property [sta_pin $keep] slack_max]] ps of setup"
      incr pair_skips
      continue
    }
    set target [$keep getNet]
    set net [$drop getNet]
    $drop disconnect
    # the cells that served the moved pin alone go, up to the common net
    set removed {}
    while {$net ne $common && ![llength [input_loads $net]] && ![llength [$net getBTerms]]} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      set cell [$driver getInst]
      set input [[$cell findITerm A] getNet]
      lappend removed "[$cell getName] ([master_of $cell])"
      dict unset ::touched_insts [$cell getName]
      dict unset ::touched_nets [$net getName]
      [$cell findITerm A] disconnect
      [$cell findITerm Y] disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $input
    }
    touch_net $net
    $drop connect $target
    touch_net $target
    incr merged
    incr pair_removed [llength $removed]
    puts $log "pair [pin_name $drop] to the net of [pin_name $keep] (hold [format %.1f $even_hold] / [format %.1f $odd_hold] ps even / odd), below [$common getName]; removed [llength $removed]: [join $removed {, }]"
  }
}
info_line "write pairs: $merged pins moved onto their pair's net, $pair_removed cells removed, $pair_skips pairs left; [slack_text]"

# ---------------------------------------------------------------- delay cells
# Nearest the SRAM first, so that a cell's loads stand where they will be
proc sram_level {inst {depth 0}} {
  if {$depth > 40} { return 99 }
  set level 99
  foreach iterm [input_loads [[$inst findITerm Y] getNet]] {
    set load [$iterm getInst]
    if {[is_sram $load]} { return 1 }
    if {[is_buffer $load]} { set level [expr {min($level, 1 + [sram_level $load [expr {$depth + 1}]])}] }
  }
  return $level
}
set delay_cells {}
foreach inst [$block getInsts] {
  if {![is_delay_cell $inst]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || ![sram_only $out]} continue
  lappend delay_cells [list [sram_level $inst] $inst]
}
set moved 0
foreach entry [lsort -integer -index 0 $delay_cells] {
  set inst [lindex $entry 1]
  set out [[$inst findITerm Y] getNet]
  set span [hpwl $out]
  if {$span < 20 * $dbu} continue
  set sx 0
  set sy 0
  set n 0
  foreach iterm [input_loads $out] {
    lassign [pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
  set master [$inst getMaster]
  set x [expr {round($sx / $n - [$master getWidth] / 2.0)}]
  set y [expr {round($sy / $n - [$master getHeight] / 2.0)}]
  lassign [$inst getLocation] ox oy
  $inst setLocation $x $y
  touch_inst $inst
  incr moved
  puts $log "delay_move [$inst getName] level [lindex $entry 0]: ([um $ox], [um $oy]) -> ([um $x], [um $y]), output net [um $span] um"
}
info_line "delay cells: $moved of [llength $delay_cells] SRAM delay cells moved to their loads"

# ---------------------------------------------------------------- new nets
proc renew_touched {} {
  global upper_nets upper_span
  set count 0
  foreach name [dict keys $::touched_nets] {
    set net [dict get $::touched_nets $name]
    if {[$net getSigType] eq "CLOCK"} {
      estimate_net $net
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    if {![string match eco_fork_net_* $name]} {
      set net [renew_net $net]
      incr count
    }
    if {[estimate_net $net] > $upper_span} { dict set upper_nets [$net getName] 1 }
  }
  return $count
}
info_line "new nets: [renew_touched] nets made anew; [slack_text]"

# ---------------------------------------------------------------- drivers
# Every changed net that spans 25 um or more gets a strong driver: a buffer
# grows to BUFx12f, an inverter to INVx11, and a delay cell gets a BUFx6f
# beside it where its loads keep 20 ps of setup. The session estimates a
# changed net as a load alone, without its wire's resistance, so a slew
# estimate cannot pick these drivers: on the top of 6783c1b, the write-pair
# step gave u_dl1_west_even/hold20682, an HB4xp67, a second SRAM pin across
# the channel and it drove 35.4 fF at 584 ps; a delay cell that the hold step
# put beside a west second-stage SRAM pin saw 704 ps at its input. The step
# runs again after the hold step, whose delay cells change nets too, and the
# hold step then runs again for what the grown drivers took.
set grown 0
set hb_buffered 0
proc strengthen_drivers {pass} {
  global db dbu log grown hb_buffered
  dict for {name net} $::touched_nets {
    if {[$::block findNet $name] eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [hpwl $net] < 25 * $dbu} continue
    if {![llength [input_loads $net]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set master [master_of $inst]
    if {[regexp {^BUFx(2|3|4|4f|5|6f|8|10)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      set new BUFx12f_ASAP7_75t_$vt
    } elseif {[regexp {^INVx(1|2|3|4|5|6|8)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      set new INVx11_ASAP7_75t_$vt
    } elseif {[is_delay_cell $inst]} {
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { set vt R }
      set setup [worst_of [lmap iterm [input_loads $net] {sta_pin $iterm}] slack_max]
      if {$setup < 20.0} {
        puts $log "driver_skip pass $pass $name: delay cell [$inst getName], [um [hpwl $net]] um span, loads' setup [format %.1f $setup] ps"
        continue
      }
      buffer_after $net $driver BUFx6f_ASAP7_75t_$vt "driver pass $pass $name: delay cell [$inst getName], [um [hpwl $net]] um span"
      incr hb_buffered
      continue
    } else {
      continue
    }
    $inst swapMaster [$db findMaster $new]
    touch_inst $inst
    incr grown
    puts $log "driver pass $pass [$inst getName] $master -> $new: [um [hpwl $net]] um span"
  }
  info_line "drivers, pass $pass: $grown grown, $hb_buffered delay cells buffered in all; new nets [renew_touched]; [slack_text]"
}

# ---------------------------------------------------------------- hold
# Delay cells beside the pins: the smallest of HB1 to HB4 that brings the
# pins to their target at every corner with 15 ps of setup left, a second
# one where the first is not enough
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delays 0
proc add_delay {pins target label} {
  global delays delay_masters db log dbu upper_nets upper_span
  for {set k 0} {$k < 3} {incr k} {
    set hold [worst_of $pins slack_min]
    if {$hold >= $target} return
    if {[worst_of $pins slack_max] < 15.0} {
      puts $log "delay_skip $label: hold [format %.1f $hold] setup [format %.1f [worst_of $pins slack_max]] ps"
      return
    }
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [pin_xy [sta::sta_to_db_pin $pin]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $pins]
    incr delays
    set name eco_fork_delay_$delays
    insert_buffer -buffer_cell [lindex $delay_masters 0] -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] -buffer_name $name -net_name ${name}_net
    set buffer [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match HB* [master_of [$buffer getInst]]]} {
      utl::error FLW 951 "Fork ECO: no delay cell drives [get_full_name [lindex $pins 0]] after insert_buffer"
    }
    set buffer [$buffer getInst]
    touch_inst $buffer
    foreach iterm [$buffer getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && [estimate_net $pin_net] > $upper_span} {
        dict set upper_nets [$pin_net getName] 1
      }
    }
    # a cell that drives more than one pin also keeps its estimated output
    # slew within 120 ps: an HB1xp67 that the first run of this ECO gave a
    # pair 12 um apart read 390 ps at sign-off
    set out_net [[$buffer findITerm Y] getNet]
    set chosen [lindex $delay_masters 0]
    foreach cell $delay_masters {
      $buffer swapMaster [$db findMaster $cell]
      if {[worst_of $pins slack_max] < 15.0} {
        $buffer swapMaster [$db findMaster $chosen]
        break
      }
      set chosen $cell
      if {[worst_of $pins slack_min] >= $target && ($n == 1 || [worst_load_slew $out_net] <= 120.0)} break
    }
    puts $log "delay $label [$buffer getName] $chosen on [llength $pins] pins: hold [format %.1f $hold] -> [format %.1f [worst_of $pins slack_min]] setup [format %.1f [worst_of $pins slack_max]] ps, slew [format %.1f [worst_load_slew $out_net]] ps"
  }
}
foreach pass {1 2} {
  strengthen_drivers $pass
  set sram_nets [dict create]
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "clk"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[get_property [sta_pin $iterm] slack_min] < 8.0} { dict set sram_nets [$net getName] $net }
    }
  }
  # The SRAM pins of one net that need delay share a cell where they stand
  # within 16 um of each other (a pair's facing pins across its channel), so
  # that no delay cell drives a wire between SRAMs
  dict for {name net} $sram_nets {
    set clusters {}
    foreach iterm [input_loads $net] {
      if {![is_sram [$iterm getInst]] || [get_property [sta_pin $iterm] slack_min] >= 8.0} continue
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        set cluster [lindex $clusters $i]
        if {[distance [lindex $cluster 0] $iterm] <= 16 * $dbu} {
          lset clusters $i [concat $cluster [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend clusters [list $iterm] }
    }
    foreach cluster $clusters {
      set pins [lmap iterm $cluster {sta_pin $iterm}]
      add_delay $pins 8.0 "sram [join [lmap p $pins {get_full_name $p}] {, }]"
    }
  }
  info_line "SRAM hold, pass $pass: [dict size $sram_nets] nets under 8 ps, $delays delay cells in all; [slack_text]"
  foreach inst [$block getInsts] {
    if {![is_tile $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [sta_pin $iterm]
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < 2.0} { add_delay [list $pin] 2.0 "tile [get_full_name $pin]" }
    }
  }
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 2.0] {
    lappend found [get_full_name [get_property $path_end endpoint]]
  }
  foreach name $found {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] < 2.0} { add_delay [list $pin] 2.0 "endpoint $name" }
  }
  info_line "hold, pass $pass: $delays delay cells in all; [slack_text]"
}

# ---------------------------------------------------------------- markers
# The nets of the last route's markers route again with this ECO's nets
set marker_report $::env(REPORTS_DIR)/$::env(ECO_FORK_MARKERS)_drc.rpt
if {![file exists $marker_report]} { utl::error FLW 952 "Fork ECO: no marker report $marker_report" }
set f [open $marker_report]
set marker_nets 0
foreach line [split [read $f] \n] {
  if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch_net $net
    incr marker_nets
    puts $log "marker_net [$net getName]: routed again"
  }
}
close $f
info_line "markers: $marker_nets nets of $marker_report routed again"

# ---------------------------------------------------------------- report
info_line "after: [slack_text]"
report_check_types -max_slew -max_capacitance -violators
set upper {}
dict for {name _} $upper_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  $net setSigType CLOCK
  lappend upper $net
  puts $log "upper_net $name: [um [hpwl $net]] um span"
}
info_line "[llength $upper] nets marked for M5 to M7"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
# A dry run (ECO_FORK_DRY set) legalizes and routes globally, reports the
# guides of the nets marked for M5 to M7, and stops before the detailed route
if {[info exists ::env(ECO_FORK_DRY)]} {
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
  dict for {name net} $touched_nets {
    if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1
  set names [lmap net $upper {$net getName}]
  report_wire_length -net $names -global_route -verbose -file $::env(REPORTS_DIR)/eco_fork_wire_length.csv
  foreach net [concat $upper [lmap n [dict keys $touched_nets] {$block findNet $n}]] {
    if {$net eq "NULL"} continue
    set lengths [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
    }
    set text {}
    dict for {layer length} $lengths { lappend text "$layer:[um $length]" }
    puts $log "guides [$net getName] [$net getSigType] span [um [hpwl $net]] um: [join $text { }]"
  }
  close $log
  exit
}

set eco_name "Fork ECO"
set eco_result 6_1_eco_fork.odb
source $::env(PROJECT_DIR)/flow/cpr_top/eco_route.tcl

# The nets routed on the upper layers are signals again
report_wire_length -net [lmap net $upper {$net getName}] -detailed_route -verbose \
  -file $::env(REPORTS_DIR)/eco_fork_wire_length.csv
foreach net $upper { $net setSigType SIGNAL }
write_db $results/$eco_result
info_line "wrote $eco_result with [llength $upper] nets signal again"
