# cpr_top routed mend ECO, in two rounds, each routed again incrementally and
# extracted before the next session (MEND_ROUND).
#
# Not part of the flow. It ran as a stage of make top-final at bd95d53
# (flow/flow.mk of that commit, database 6_1_mended.odb between the routed
# ECOs and the threshold-voltage rounds), and the top that it made missed
# more than the top without it (run record Top on the outline of the area
# goal, section The mend ECO), so the flow builds the top without it.
#
#   structure  clock gate enables, clock leaf slew, tile branches ahead of the
#              SRAM delay cells, delay cells beside their loads, and the nets of
#              the last route's markers
#   hold       slow wires, then the SRAM hold margin, the tile inputs' hold and
#              every other endpoint's hold, with delay cells beside their pins
# The session estimates no net: a net that a round changes has no parasitics
# until the next extraction, so the structure round decides on the
# extraction that it starts from, before any change, and the hold round,
# which starts from the structure round's extraction, changes only short nets
# at the pins that it mends.

# The hold ECO's resizer puts a delay cell at the driver of the net that it
# repairs, so the cells that give an SRAM write bit its 50 ps of hold margin
# (the SDC's 58 ps hold uncertainty at the SRAM clock pins) came ahead of the
# branch to a tile on the routed top of 05d0460: hold23691, an HB4xp67,
# drove 40.2 fF to u_tile3/raw_data[32] and to the east second-stage pair
# (508 ps of slew at SS), and the tile path missed setup by 70.1 ps. The
# delay cells of the east and west second-stage even SRAMs (placed MY, pins
# on their east edge) stood at the SRAM's west edge, 36 um from their pins,
# and their nets went round the SRAM. Such nets held the 17 outputs over
# their capacitance limit and most of the 58 pins over the slew limit at SS.
# This ECO runs on the routed database after the repair and hold ECOs.
set round $::env(MEND_ROUND)
if {$round ni {structure hold}} {
  utl::error FLW 959 "Mend ECO: MEND_ROUND must be structure or hold, not '$round'"
}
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
set log [open $::env(REPORTS_DIR)/eco_mend_$round.txt w]
puts $log "# Routed mend ECO of cpr_top, $round round (flow/cpr_top/eco_mend.tcl): step instance detail"

proc info_line {text} { utl::info FLW 960 "Mend ECO ($::round): $text" }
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
# A pin's worst slew at TT, where sign-off judges clock slew
proc tt_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene typical]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [master_of $inst]]} continue
    lappend sinks $iterm
  }
  return $sinks
}
proc worst_sink_slew {net} {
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
  if {[llength $xs] < 2} { return 0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Open the incremental global route. The nets that this ECO routes again run
# through the crowded feeder and SRAM-channel area, where the incremental
# route finds M2 and M3 taken: in the first structure round on the top of
# 05d0460 the feeder column-2 enable net (131 um between its pins) took
# 297 um of wire, 195 um of it on M2 and M3, and a tile input's net 314 um,
# so their far pins read 754 and 792 ps of slew at SS. With M2 and M3 at
# 15% of their capacity and M4 at half for this ECO's nets, a trial of the
# same changes gave both nets guides mostly on M5 and M6.
remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.85
set_global_routing_layer_adjustment M3 0.85
set_global_routing_layer_adjustment M4 0.5
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
info_line "before: [slack_text]"

# ---------------------------------------------------------------- clock gate enables
# A clock gate enable that misses setup at SS, with a buffer of its chain
# over 60 um away, gets a BUFx16f 6 um from its pin on that buffer's net;
# every missing enable behind the same far buffer moves to it, a buffer left
# without loads goes, and the chain's nets back to its first gate route
# again. On the top
# of 05d0460 the feeder's column-2 and column-3 gate enables (sym_in_valid
# through an AND2, a BUFx16f and a BUFx12f, then 131 um of wire to the
# column-2 enable and 110 um to a BUFx12f for the column-3 enable) missed by
# 54.9 and 46.8 ps at SS; the BUFx16f's net ran 72 um on M2, and the
# column-2 enable saw 145 ps of slew, which took its setup time from 29 to
# 57 ps.
proc enable_groups {} {
  global dbu
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICGx* [master_of $inst]]} continue
    set ena [$inst findITerm ENA]
    set net [$ena getNet]
    if {$net eq "NULL"} continue
    set slack [get_property [sta_pin $ena] slack_max]
    if {$slack eq "" || $slack >= 5.0} continue
    set far NULL
    for {set depth 0} {$depth < 10} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      if {[distance $driver $ena] > 60 * $dbu} {
        set far $net
        break
      }
      if {![string match BUF* [master_of [$driver getInst]]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$far eq "NULL"} {
      puts $::log "gate_enable_skip [pin_name $ena]: setup [format %.1f $slack] ps, no buffer of its chain over 60 um away"
      continue
    }
    dict lappend groups [$far getName] [list $slack $ena]
  }
  return $groups
}
proc mend_enables {groups} {
  global block db dbu log
  set count 0
  dict for {far_name entries} $groups {
    set far [$block findNet $far_name]
    set entries [lsort -real -index 0 $entries]
    set first [lindex $entries 0 1]
    set driver [driver_of $far]
    lassign [pin_xy $first] ex ey
    lassign [pin_xy $driver] dx dy
    set f [expr {6.0 * $dbu / [distance $first $driver]}]
    incr count
    set name eco_enable_$count
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
    set master [$buffer getMaster]
    $buffer setLocation [expr {round($ex + $f * ($dx - $ex) - [$master getWidth] / 2.0)}] \
      [expr {round($ey + $f * ($dy - $ey) - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $far
    [$buffer findITerm Y] connect $out
    touch_inst $buffer
    set names {}
    foreach entry $entries {
      lassign $entry slack ena
      set old [$ena getNet]
      $ena disconnect
      $ena connect $out
      touch_net $old
      lappend names "[pin_name $ena] ([format %.1f $slack] ps)"
      # buffers left without loads go, back to the far net
      while {$old ne "NULL" && $old ne $far && ![llength [input_loads $old]]} {
        set cell [[driver_of $old] getInst]
        set input [[$cell findITerm A] getNet]
        puts $log "gate_enable_remove [$cell getName] ([master_of $cell]): no load left"
        dict unset ::touched_insts [$cell getName]
        dict unset ::touched_nets [$old getName]
        [$cell findITerm A] disconnect
        [$cell findITerm Y] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old
        touch_net $input
        set old $input
      }
    }
    # the chain's nets back to its first gate route again
    set net $far
    for {set depth 0} {$depth < 10} {incr depth} {
      touch_net $net
      set source [driver_of $net]
      if {$source eq "NULL" || ![string match BUF* [master_of [$source getInst]]]} break
      set net [[[$source getInst] findITerm A] getNet]
    }
    puts $log "gate_enable $name BUFx16f_ASAP7_75t_SL on $far_name ([[$driver getInst] getName], [um [distance $first $driver]] um away): [join $names {, }]"
  }
  return $count
}

# ---------------------------------------------------------------- clock leaf slew
# A clock net with a sink (a register, clock gate or SRAM clock pin) over
# 60 ps at TT, where sign-off's limit is 60 ps, gets a twin of its driver, of
# the same cell at the same place on the same input net, which takes the
# loads over 10 um from the driver, five at most, and the net routes again.
# On the top of 05d0460, clkbuf_leaf_6_clk_regs (BUFx24) drove 22
# north-stage registers within 7 um, the clock pin of u_dl2_west_even 15 um
# away and clock_reach_14 60 um away; eight registers on its branch toward
# the SRAM, and the SRAM's clock pin, read 52 to 70.1 ps at TT, the
# registers nearest it 33 to 39 ps. Given that twin, they read 51 ps at most
# after the route. A twin that took nine loads spread over the output
# stage's column-1 tree (clknet_2_0_0_u_output/output_clk_column1, 67.1 ps
# at TT) was routed round them, and its sinks read 171 to 205 ps.
proc slow_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [master_of [$driver getInst]]]} continue
    set worst 0.0
    foreach iterm [clock_sinks $net] { set worst [expr {max($worst, [tt_slew [sta_pin $iterm]])}] }
    if {$worst > 60.0} { lappend nets [list [$net getName] $worst] }
  }
  return $nets
}
proc twin_drivers {nets} {
  global block dbu log
  set twins 0
  foreach entry $nets {
    lassign $entry name worst
    set net [$block findNet $name]
    set driver [driver_of $net]
    set cell [$driver getInst]
    set far {}
    foreach iterm [input_loads $net] {
      if {[distance $iterm $driver] > 10 * $dbu} { lappend far $iterm }
    }
    if {![llength $far] || [llength $far] > 5 || [llength $far] == [llength [input_loads $net]]} {
      puts $log "clock_leaf_skip $name: [format %.1f $worst] ps at TT, [llength $far] of [llength [input_loads $net]] loads over 10 um from [$cell getName]"
      continue
    }
    incr twins
    set twin [odb::dbInst_create $block [$cell getMaster] "[$cell getName]_twin"]
    lassign [$cell getLocation] cx cy
    $twin setLocation $cx $cy
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "${name}_twin"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$cell findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    touch_inst $twin
    touch_net $net
    puts $log "clock_leaf $name: [format %.1f $worst] ps at TT; [llength $far] loads over 10 um from [$cell getName] ([master_of $cell]) on its twin: [join [lmap i $far {pin_name $i}] {, }]"
  }
  return $twins
}

if {$round eq "structure"} {
  # Decide on the starting extraction, then change
  set groups [enable_groups]
  set slow_clocks [slow_clock_nets]
  info_line "clock gate enables: [mend_enables $groups] enable buffers"
  info_line "clock leaf slew: [twin_drivers $slow_clocks] of [llength $slow_clocks] clock nets with a sink over 60 ps at TT given a twin driver"
  global_connect
  # ---------------------------------------------------------------- tile branches
  # A tile input behind a delay cell that also serves an SRAM moves to that
  # cell's input net, the most upstream such cell of its chain: the SRAM margin
  # is the SRAMs' alone, and the tile keeps its own hold, which the hold round
  # checks
  set tile_moves {}
  foreach inst [$block getInsts] {
    if {![is_tile $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set target NULL
      set chain {}
      set walk $net
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $walk]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![is_buffer $cell]} break
        set input [[$cell findITerm A] getNet]
        if {[is_delay_cell $cell] && [reaches_sram [[$cell findITerm Y] getNet]]} {
          set target $input
          lappend chain [$cell getName]
        }
        set walk $input
      }
      if {$target eq "NULL"} continue
      touch_net $net
      touch_net $target
      $iterm disconnect
      $iterm connect $target
      lappend tile_moves $iterm
      puts $log "tile_branch [pin_name $iterm]: [$net getName] -> [$target getName], ahead of [join $chain {, }]"
    }
  }
  info_line "tile branches: [llength $tile_moves] tile inputs moved ahead of SRAM delay cells"

  # ---------------------------------------------------------------- delay cells
  # A delay cell whose endpoints are all SRAM pins goes to the middle of its
  # loads, nearest the SRAM first, so that it drives a short net and the long
  # wire hangs on the stronger cell ahead of it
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

  # ---------------------------------------------------------------- markers
  # The nets of the last route's markers route again with this ECO's nets
  set marker_report $::env(REPORTS_DIR)/$::env(ECO_MEND_MARKERS)_drc.rpt
  if {![file exists $marker_report]} { utl::error FLW 964 "Mend ECO: no marker report $marker_report" }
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
}

if {$round eq "hold"} {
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

  # ---------------------------------------------------------------- slow wires
  # A data pin over 300 ps of slew at SS: a buffer or inverter driving it grows
  # to BUFx12f or INVx11 of its flavour, as the repair ECO's slew step does; a
  # larger one gets a BUFx12f halfway to its slow loads (on the top of
  # 05d0460, place11721, a BUFx12f, drove place11720 110 um away, 356 ps); a
  # register output gets a BUFx6f beside it for the loads over 40 um away
  # (u_dl2_east_read/read_data[114] drove the scan input of
  # u_dl1_east_read/read_data[16] 94 um away, 327 ps). Delay cells, clock
  # nets, port nets and the soft bits' strip wires are left, and written
  # down.
  source $::env(PROJECT_DIR)/flow/cpr_top/strip_wires.tcl
  set strip [dict create]
  foreach net [strip_wires] { dict set strip [get_full_name $net] 1 }
  set slow [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [input_loads $net] {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew ne "" && $slew > 300.0} {
        dict set slow [$net getName] $net
        break
      }
    }
  }
  set grown 0
  set split 0
  dict for {name net} $slow {
    set driver [driver_of $net]
    set worst [format %.1f [worst_sink_slew $net]]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || [dict exists $strip $name]} {
      puts $log "slow_wire_left $name: $worst ps, a port net, a strip wire or no driver"
      continue
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[regexp {^BUFx(2|3|4|4f|5|6f|8|10|12)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_$vt]
      touch_inst $inst
      incr grown
      puts $log "slow_wire_size $name: $worst ps; [$inst getName] $master -> BUFx12f_ASAP7_75t_$vt, now [format %.1f [worst_sink_slew $net]] ps"
    } elseif {[regexp {^INVx(1|2|3|4|5|6|8)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      $inst swapMaster [$db findMaster INVx11_ASAP7_75t_$vt]
      touch_inst $inst
      incr grown
      puts $log "slow_wire_size $name: $worst ps; [$inst getName] $master -> INVx11_ASAP7_75t_$vt, now [format %.1f [worst_sink_slew $net]] ps"
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lassign [pin_xy $driver] dx dy
      set far {}
      foreach iterm [input_loads $net] {
        lassign [pin_xy $iterm] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > 40 * $dbu} { lappend far [sta_pin $iterm] }
      }
      if {![llength $far]} {
        puts $log "slow_wire_left $name: $worst ps, register [$inst getName] with no load over 40 um away"
        continue
      }
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { set vt R }
      incr split
      set buffer_name eco_wire_$split
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$vt -net [get_nets $name] -load_pins $far \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer [[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput]
      if {$buffer eq "NULL" || ![string match BUFx6f* [master_of [$buffer getInst]]]} {
        utl::error FLW 963 "Mend ECO: no BUFx6f drives the far loads of $name after insert_buffer"
      }
      touch_inst [$buffer getInst]
      touch_net $net
      puts $log "slow_wire_split $name: $worst ps; [llength $far] loads over 40 um from [$inst getName] on a BUFx6f_ASAP7_75t_$vt beside it, now [format %.1f [worst_sink_slew $net]] and [format %.1f [worst_sink_slew [[sta::sta_to_db_pin [lindex $far 0]] getNet]]] ps"
    } elseif {[regexp {^(BUFx(12f|16f|24)|INVx(11|13))_ASAP7_75t_(L|R|SL)$} $master -> cell size isize vt]} {
      # a driver that cannot grow gets a BUFx12f halfway to its slow loads,
      # unless that point lies over a macro, whose rows are far
      set far {}
      set sx 0.0
      set sy 0.0
      foreach iterm [input_loads $net] {
        if {[get_property [sta_pin $iterm] slew_max] > 300.0} {
          lappend far [sta_pin $iterm]
          lassign [pin_xy $iterm] lx ly
          set sx [expr {$sx + $lx}]
          set sy [expr {$sy + $ly}]
        }
      }
      lassign [pin_xy $driver] dx dy
      set mx [expr {round(($dx + $sx / [llength $far]) / 2.0)}]
      set my [expr {round(($dy + $sy / [llength $far]) / 2.0)}]
      set over ""
      foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {$mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax]} { set over [$macro getName] }
      }
      if {$over ne ""} {
        puts $log "slow_wire_left $name: $worst ps, driver [$inst getName] is $master, halfway point over $over"
        continue
      }
      incr split
      set buffer_name eco_wire_$split
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -net [get_nets $name] -load_pins $far \
        -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer [[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput]
      if {$buffer eq "NULL" || ![string match BUFx12f* [master_of [$buffer getInst]]]} {
        utl::error FLW 958 "Mend ECO: no BUFx12f drives the slow loads of $name after insert_buffer"
      }
      touch_inst [$buffer getInst]
      touch_net $net
      puts $log "slow_wire_split $name: $worst ps; [llength $far] slow loads of [$inst getName] ($master) on a BUFx12f_ASAP7_75t_$vt halfway, at ([um $mx], [um $my])"
    } else {
      puts $log "slow_wire_left $name: $worst ps, driver [$inst getName] is $master"
    }
  }
  info_line "slow wires: [dict size $slow] nets over 300 ps, $grown drivers grown, $split register outputs buffered; [slack_text]"

  # ---------------------------------------------------------------- hold
  # Restore the SRAM inputs' margin, and the hold of the tile inputs, which the
  # structure round's moves can take, with delay cells beside their pins: one cell for every
  # SRAM pin of a net, so that an even and odd pair on one net shares it. The
  # cell is the smallest that reaches 5 ps (the SDC's 58 ps at the SRAM
  # clock pins counted) with 15 ps of setup left; a second and third go in
  # where the largest is not enough. Then any other endpoint under 2 ps gets
  # the same.
  set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set delays 0
  proc worst_of {pins property} {
    set worst 1e9
    foreach pin $pins {
      set value [get_property $pin $property]
      if {$value ne "" && $value < $worst} { set worst $value }
    }
    return $worst
  }
  proc add_delay {pins target label} {
    global delays delay_masters db log dbu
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
      set name eco_delay_$delays
      insert_buffer -buffer_cell [lindex $delay_masters 0] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] -buffer_name $name -net_name ${name}_net
      set buffer [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      if {$buffer eq "NULL" || ![string match HB* [master_of [$buffer getInst]]]} {
        utl::error FLW 962 "Mend ECO: no delay cell drives [get_full_name [lindex $pins 0]] after insert_buffer"
      }
      set buffer [$buffer getInst]
      set chosen [lindex $delay_masters 0]
      foreach cell $delay_masters {
        $buffer swapMaster [$db findMaster $cell]
        if {[worst_of $pins slack_max] < 15.0} {
          $buffer swapMaster [$db findMaster $chosen]
          break
        }
        set chosen $cell
        if {[worst_of $pins slack_min] >= $target} break
      }
      touch_inst $buffer
      puts $log "delay $label [$buffer getName] $chosen on [llength $pins] pins: hold [format %.1f $hold] -> [format %.1f [worst_of $pins slack_min]] setup [format %.1f [worst_of $pins slack_max]] ps"
    }
  }
  set sram_nets [dict create]
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "clk"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[get_property [sta_pin $iterm] slack_min] < 5.0} { dict set sram_nets [$net getName] $net }
    }
  }
  dict for {name net} $sram_nets {
    set pins {}
    foreach iterm [input_loads $net] {
      if {[is_sram [$iterm getInst]]} { lappend pins [sta_pin $iterm] }
    }
    add_delay $pins 5.0 "sram [join [lmap p $pins {get_full_name $p}] {, }]"
  }
  info_line "SRAM hold: [dict size $sram_nets] nets under 5 ps, $delays delay cells; [slack_text]"
  foreach inst [$block getInsts] {
    if {![is_tile $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [sta_pin $iterm]
      if {[get_property $pin slack_min] < 5.0} { add_delay [list $pin] 5.0 "tile [get_full_name $pin]" }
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
  info_line "hold: $delays delay cells in all; [slack_text]"
}

# ---------------------------------------------------------------- report
info_line "after: [slack_text]"
if {$round eq "hold"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [clock_sinks $net] {
      set slew [tt_slew [sta_pin $iterm]]
      if {$slew > 55.0} { puts $log "clock_slew [pin_name $iterm] [format %.1f $slew] ps at TT" }
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}

set eco_name "Mend ECO ($round)"
set eco_result 6_1_eco_mend_$round.odb
source $::env(PROJECT_DIR)/flow/cpr_top/eco_route.tcl
