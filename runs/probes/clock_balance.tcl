# Probe: balance of the cpr_top clock tree on the extracted wires of the
# routed top (not part of the flow)
#
# Recorded in the run record *Top on the outline of the area goal*, section
# Clock balance on the routed top (probe). It was sourced at the start of
# the repair ECO (flow/cpr_top/eco_repair.tcl, after its "before" line) for
# one run of the route-ECO stage, and run on its own by
# runs/probes/clock_balance_session.tcl on the routed top of 83055ec
# before its ECOs (5_route.odb with its own extraction).
#
# Sign-off's own check of the hierarchy holds every core clock pin of the
# top, its SRAMs and the registers inside its eight tiles within 100 ps at
# SS and at FF, and every port register within 47 ps of the top registers'
# mean. Each subtree of the clock tree whose clock pins span less than the
# window and lie outside it moves as one: an early one gets a chain of
# delay buffers at its root's input pin (for a clock gate, its clock pin),
# a late one a feed from the net one level up when that net's driver stands
# within CB_FEED_REACH um, else a faster or stronger root buffer. A subtree
# wider than the window is balanced through its children; early registers
# on a net with other sinks share a buffer in runs of twelve within 30 um.
# The eight tile clock pins are sinks whose registers span the tile view's
# clock tree paths after the pin, and each gets delay of its own. New nets
# read ideal in the session until they are routed.
#
# Settings, from the environment:
#   CB_WINDOW_AT  p98 (the window's top edge at the 98th percentile of the
#                 top registers' late arrivals at SS), p90, mean (the
#                 window centred on their mean), or the top edge in ps, as
#                 a pass after a route keeps the first pass's window;
#                 default mean
#   CB_WINDOW     window width in ps; default 50
#   CB_FEED_REACH largest distance of a feed in um; default 20
#   CB_CORNER     the session's corner, for the tile view; default slow
#   CB_REPORT_ONLY 1 to report the arrivals and change nothing
#   CB_UNHOLD     1 to take hold delay cells off the paths that then miss
#                 setup (see the end); default 1
# Needs an SS session with the extracted parasitics, the SDC and propagated
# clocks, and the procs touch_inst, info_line and slack_text.

proc cb_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set cb_block [ord::get_db_block]
set cb_db [ord::get_db]
set cb_dbu [$cb_block getDbUnitsPerMicron]
set cb_delay_master BUFx4f_ASAP7_75t_L
set cb_group_master BUFx6f_ASAP7_75t_L
set cb_feed_reach [cb_setting CB_FEED_REACH 20.0]
set cb_window [cb_setting CB_WINDOW 50.0]
set cb_window_at [cb_setting CB_WINDOW_AT mean]
set cb_rounds 5
set cb_count 0
set cb_log [open $::env(REPORTS_DIR)/clock_balance.txt w]
puts $cb_log "# Clock balance probe of cpr_top (runs/probes/clock_balance.tcl): window at $cb_window_at, $cb_window ps wide, feeds within $cb_feed_reach um; step instance detail"

# The tile's registers span its view's clock tree paths after its pin, at
# the session's corner (CB_CORNER, default slow) with the SDC's late derate
proc cb_tile_paths {corner} {
  set lib ""
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *cpr_tile_$corner.lib $file]} { set lib $file }
  }
  if {$lib eq ""} { utl::error FLW 990 "Clock balance: no tile view of the $corner corner" }
  set f [open $lib]
  set text [read $f]
  close $f
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 991 "Clock balance: no ${kind}_clock_tree_path rise value in $lib"
    }
    lappend paths [expr {$value * 1.05}]
  }
  return $paths
}
lassign [cb_tile_paths [cb_setting CB_CORNER slow]] cb_tile_early cb_tile_late

# A name for the next new cell and its output net, past those of an
# earlier pass
proc cb_new_name {} {
  while {[$::cb_block findInst "clock_balance_[incr ::cb_count]"] ne "NULL" || [$::cb_block findNet "clock_balance_$::cb_count"] ne "NULL"} {}
  return "clock_balance_$::cb_count"
}
proc cb_name {} { return "clock_balance_$::cb_count" }

proc cb_is_node {master} {
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}
proc cb_output {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}
proc cb_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e5} { return "" }
  return $value
}

# Range of a net's core clock pins, and of each of its subtrees, from the
# arrivals at SS: fills ::cb_range {net {lo hi count}}, ::cb_sinks {net
# {iterm lo hi kind}} and ::cb_kids {net {iterm child_net}}
proc cb_scan {net} {
  set lo 1e9
  set hi -1e9
  set count 0
  set sinks {}
  set kids {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {[cb_is_node $master] && $mterm in {A CLK}} {
      set child [cb_output $inst]
      if {$child eq "NULL"} continue
      cb_scan $child
      lassign [dict get $::cb_range [$child getName]] child_lo child_hi child_count
      if {$child_count == 0} continue
      lappend kids [list $iterm $child]
      set lo [expr {min($lo, $child_lo)}]
      set hi [expr {max($hi, $child_hi)}]
      incr count $child_count
      continue
    }
    if {$master eq "cpr_tile" && $mterm eq "clk"} {
      set kind tile
    } elseif {[string match fakeram* $master] && $mterm eq "clk"} {
      set kind sram
    } elseif {$mterm eq "CLK" && ![string match CKINV* $master]} {
      set kind register
    } else {
      continue
    }
    set arrival [cb_arrival $iterm]
    if {$arrival eq ""} continue
    if {$kind eq "tile"} {
      set sink_lo [expr {$arrival + $::cb_tile_early}]
      set sink_hi [expr {$arrival + $::cb_tile_late}]
    } else {
      set sink_lo $arrival
      set sink_hi $arrival
    }
    lappend sinks [list $iterm $sink_lo $sink_hi $kind]
    set lo [expr {min($lo, $sink_lo)}]
    set hi [expr {max($hi, $sink_hi)}]
    incr count
  }
  dict set ::cb_range [$net getName] [list $lo $hi $count]
  dict set ::cb_sinks [$net getName] $sinks
  dict set ::cb_kids [$net getName] $kids
}

# The core clock's tree below the port
proc cb_measure {} {
  set ::cb_range [dict create]
  set ::cb_sinks [dict create]
  set ::cb_kids [dict create]
  sta::worst_slack_cmd max
  set net [[$::cb_block findBTerm clk] getNet]
  cb_scan $net
  return $net
}

# Top registers' late arrivals at SS, for the window and the report
proc cb_top_arrivals {} {
  set values {}
  dict for {name sinks} $::cb_sinks {
    foreach sink $sinks {
      if {[lindex $sink 3] eq "register"} { lappend values [lindex $sink 1] }
    }
  }
  return [lsort -real $values]
}

# A chain of delay buffers in front of an input pin, each beside the pin
proc cb_chain {iterm stages} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [$inst getLocation] x y
  }
  set previous $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $::cb_block [$::cb_db findMaster $::cb_delay_master] [cb_new_name]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set output [odb::dbNet_create $::cb_block [cb_name]]
    $output setSigType CLOCK
    [$cell findITerm Y] connect $output
    touch_inst $cell
    set previous $output
  }
  $iterm disconnect
  $iterm connect $previous
}

# Take off the last stages of a chain of this ECO before a pin
proc cb_unchain {iterm stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_balance_* [[$driver getInst] getName]]} { return $stage }
    set cell [$driver getInst]
    set feed [[$cell findITerm A] getNet]
    $iterm disconnect
    $iterm connect $feed
    dict unset ::touched_insts [$cell getName]
    dict unset ::touched_nets [$net getName]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  return $stages
}

# Stage delay of the delay buffer at SS, read from the chains in place
set cb_stage_delay 22.0

# Shift a subtree (or one sink) by the given delay: positive adds stages,
# negative removes stages of this ECO and then speeds the root buffer up
proc cb_shift {iterm shift what} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$shift > 0} {
    set stages [expr {int(round($shift / $::cb_stage_delay))}]
    if {$stages < 1} { return 0 }
    cb_chain $iterm $stages
    puts $::cb_log "delay $name [format %+.1f $shift] ps, $stages stages ($what)"
    return 1
  }
  # A chain of this ECO in front of the subtree loses stages first
  set pin $iterm
  while {[string match clock_balance_* [[$pin getInst] getName]]} {
    set next [[[$pin getInst] findITerm Y] getNet]
    set loads [lmap other [$next getITerms] {expr {[$other getIoType] eq "INPUT" ? $other : [continue]}}]
    if {[llength $loads] != 1} break
    set pin [lindex $loads 0]
  }
  set stages [expr {int(round(-$shift / $::cb_stage_delay))}]
  if {$stages > 0} {
    set removed [cb_unchain $pin $stages]
    if {$removed > 0} {
      puts $::cb_log "undelay $name [format %+.1f $shift] ps, $removed stages off ($what)"
      return 1
    }
  }
  # A feed from the net one level up: the pin moves from its net to the
  # input net of that net's driver, a plain buffer within cb_feed_reach, unless
  # another subtree moved onto that net in this round. A clock gate moves up
  # the tree this way with its whole branch.
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set parent [$driver getInst]
    if {[string match BUF* [[$parent getMaster] getName]] && ![string match clock_balance_* [$parent getName]]} {
      set upper [[$parent findITerm A] getNet]
      lassign [$parent getLocation] px py
      lassign [[$iterm getInst] getLocation] x y
      if {[[[$iterm getInst] getMaster] isBlock]} { lassign [$iterm getAvgXY] found x y }
      set distance [expr {(abs($px - $x) + abs($py - $y)) / double($::cb_dbu)}]
      set gain [expr {[cb_arrival $iterm] - [cb_arrival [$parent findITerm A]]}]
      if {$upper ne "NULL" && $distance <= $::cb_feed_reach && $gain >= 10.0 && ![dict exists $::cb_fed [$upper getName]]} {
        $iterm disconnect
        $iterm connect $upper
        dict set ::cb_fed [$upper getName] 1
        dict set ::touched_nets [$upper getName] $upper
        dict set ::touched_nets [$net getName] $net
        puts $::cb_log "feed $name [format %+.1f $shift] ps: from [$upper getName] instead of [$net getName], [format %.1f $distance] um from [$parent getName], about [format %.0f $gain] ps earlier ($what)"
        return 1
      }
    }
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  # Below a clock gate, its one buffer roots the subtree
  if {[string match ICG* $master]} {
    set loads [lmap other [[cb_output $inst] getITerms] {expr {[$other getIoType] eq "INPUT" ? $other : [continue]}}]
    if {[llength $loads] != 1} {
      puts $::cb_log "late $name [format %+.1f $shift] ps: gate with [llength $loads] loads, left ($what)"
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
  }
  if {![regexp {^BUF(x[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    puts $::cb_log "late $name [format %+.1f $shift] ps: root is $master, left ($what)"
    return 0
  }
  # A faster root buffer: SLVT, then a stronger one
  set new $master
  if {$vt ne "SL"} {
    set new "BUF${size}_ASAP7_75t_SL"
  } elseif {$size in {x2 x3 x4 x4f x5 x6f}} {
    set new BUFx12f_ASAP7_75t_SL
  }
  if {$new eq $master} {
    puts $::cb_log "late $name [format %+.1f $shift] ps: [$inst getName] is $master already, left ($what)"
    return 0
  }
  $inst swapMaster [$::cb_db findMaster $new]
  touch_inst $inst
  puts $::cb_log "speed $name [format %+.1f $shift] ps: [$inst getName] $master -> $new ($what)"
  return 1
}

# One buffer at the centre of a net's early registers, driving them, with
# a chain in front for the rest of their shift
proc cb_group {net members} {
  set shift [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set stages [expr {int(round($shift / $::cb_stage_delay))}]
  if {$stages < 1} { return 0 }
  set xs {}
  set ys {}
  foreach member $members {
    lassign [[[lindex $member 0] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::cb_dbu)}]
  if {$span > 30.0} {
    puts $::cb_log "early [$net getName]: [llength $members] registers over [format %.1f $span] um ([format %+.1f $shift] ps), left"
    return 0
  }
  set cell [odb::dbInst_create $::cb_block [$::cb_db findMaster $::cb_group_master] [cb_new_name]]
  $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set output [odb::dbNet_create $::cb_block [cb_name]]
  $output setSigType CLOCK
  [$cell findITerm Y] connect $output
  touch_inst $cell
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $output
  }
  puts $::cb_log "group [$net getName]: [llength $members] early registers over [format %.1f $span] um on [$cell getName] ([format %+.1f $shift] ps)"
  if {$stages > 1} {
    cb_chain [$cell findITerm A] [expr {$stages - 1}]
  }
  return 1
}

# Balance a net's subtrees and sinks on the window [low, high]
proc cb_balance {net low high} {
  set changes 0
  set centre [expr {($low + $high) / 2.0}]
  foreach kid [dict get $::cb_kids [$net getName]] {
    lassign $kid iterm child
    lassign [dict get $::cb_range [$child getName]] lo hi count
    if {$lo >= $low && $hi <= $high} continue
    if {$hi - $lo <= $high - $low} {
      incr changes [cb_shift $iterm [expr {$centre - ($lo + $hi) / 2.0}] "[$child getName], $count pins, [format %.1f $lo]..[format %.1f $hi]"]
    } else {
      incr changes [cb_balance $child $low $high]
    }
  }
  # Sinks on the net itself: a tile or an SRAM gets delay of its own; an
  # early register shares one chain with the net's other early registers
  set early {}
  foreach sink [dict get $::cb_sinks [$net getName]] {
    lassign $sink iterm lo hi kind
    if {$lo >= $low && $hi <= $high} continue
    set shift [expr {$centre - ($lo + $hi) / 2.0}]
    if {$kind in {tile sram}} {
      incr changes [cb_shift $iterm $shift "$kind, [format %.1f $lo]..[format %.1f $hi]"]
    } elseif {$shift > 0} {
      lappend early [list $iterm $shift]
    }
  }
  # in runs of at most twelve by x, each within 30 um, as the far-sink
  # buffers of the clock stage
  if {[llength $early] > 0 && ([llength $early] < [llength [dict get $::cb_sinks [$net getName]]] || [llength [dict get $::cb_kids [$net getName]]] > 0)} {
    set sorted [lsort -integer -index 0 [lmap member $early {list [lindex [[[lindex $member 0] getInst] getLocation] 0] $member}]]
    for {set start 0} {$start < [llength $sorted]} {incr start 12} {
      set chunk [lmap entry [lrange $sorted $start [expr {$start + 11}]] {lindex $entry 1}]
      incr changes [cb_group $net $chunk]
    }
  }
  return $changes
}

# The report of a round: the top registers' range, the tiles' registers by
# the view's clock tree paths, the SRAM pins and the spread over them all
proc cb_report {tag} {
  set root [cb_measure]
  set values [cb_top_arrivals]
  set n [llength $values]
  set tiles {}
  set srams {}
  dict for {name sinks} $::cb_sinks {
    foreach sink $sinks {
      lassign $sink iterm lo hi kind
      if {$kind eq "tile"} { lappend tiles [list $lo $hi] }
      if {$kind eq "sram"} { lappend srams $lo }
    }
  }
  set all_lo [lindex $values 0]
  set all_hi [lindex $values end]
  foreach tile $tiles {
    set all_lo [expr {min($all_lo, [lindex $tile 0])}]
    set all_hi [expr {max($all_hi, [lindex $tile 1])}]
  }
  foreach sram $srams {
    set all_lo [expr {min($all_lo, $sram)}]
    set all_hi [expr {max($all_hi, $sram)}]
  }
  set text "$tag: $n top registers [format %.1f [lindex $values 0]]..[format %.1f [lindex $values end]] ps\
    (2% [format %.1f [lindex $values [expr {$n / 50}]]], 98% [format %.1f [lindex $values [expr {$n * 49 / 50}]]]),\
    tiles [join [lmap tile $tiles {format %.0f..%.0f {*}$tile}] { }], SRAMs [format %.1f [tcl::mathfunc::min {*}$srams]]..[format %.1f [tcl::mathfunc::max {*}$srams]],\
    spread [format %.1f [expr {$all_hi - $all_lo}]] ps; setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  info_line $text
  puts $::cb_log "# $text"
  set pins {}
  dict for {name sinks} $::cb_sinks {
    foreach sink $sinks {
      lassign $sink iterm lo hi kind
      lappend pins [list $lo $hi "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name"]
    }
  }
  set pins [lsort -real -index 0 $pins]
  foreach pin [lrange $pins 0 4] { puts $::cb_log "#   early [format %.1f [lindex $pin 0]] [lindex $pin 2]" }
  set pins [lsort -real -index 1 $pins]
  foreach pin [lrange $pins end-4 end] { puts $::cb_log "#   late [format %.1f [lindex $pin 1]] [lindex $pin 2]" }
  return [list $root $values]
}

lassign [cb_report "clock balance before"] root values
# CB_REPORT_ONLY=1 reads the arrivals and changes nothing
if {[cb_setting CB_REPORT_ONLY 0]} {
  close $cb_log
  return
}
set n [llength $values]
switch $cb_window_at {
  p98 { set cb_high [lindex $values [expr {$n * 49 / 50}]] }
  p90 { set cb_high [lindex $values [expr {$n * 9 / 10}]] }
  mean { set cb_high [expr {[tcl::mathop::+ {*}$values] / double($n) + $cb_window / 2.0}] }
  default {
    if {![string is double -strict $cb_window_at]} {
      utl::error FLW 992 "Clock balance: CB_WINDOW_AT is p98, p90, mean or the window's top edge in ps, not $cb_window_at"
    }
    set cb_high $cb_window_at
  }
}
set cb_low [expr {$cb_high - $cb_window}]
info_line "clock balance: window [format %.1f $cb_low]..[format %.1f $cb_high] ps at SS"
puts $cb_log "# window [format %.1f $cb_low]..[format %.1f $cb_high] ps"
for {set round 1} {$round <= $cb_rounds} {incr round} {
  set cb_fed [dict create]
  set changes [cb_balance $root $cb_low $cb_high]
  lassign [cb_report "clock balance round $round, $changes changes"] root values
  if {$changes == 0} break
}

# ---------------------------------------------------------------- hold delay
# The repairs after the clock stage put hold delay on the paths that the
# tree's skew made short: on the routed top of 83055ec the feeder's
# registers, 150 ps before the west SRAMs, reached them through four
# HB4xp67 delay cells (about 620 ps). With the clocks balanced, such a path
# misses setup by up to 84 ps. A delay cell on a path that misses setup
# comes off, with its loads joined to its input net, where the hold slack at
# SS of every endpoint after it stays above the margin by its own delay;
# the hold pass at SS, FF and TT adds what those corners need.
set cb_hold_margin 20.0
set cb_setup_target 5.0
set cb_removed 0
proc cb_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || ([string match BUF* $master] && [string match *hold* [$inst getName]])}]
}
for {set round 1} {[cb_setting CB_UNHOLD 1] && $round <= 4} {incr round} {
  # The delay cell of each failing path with the most delay, read before
  # any comes off
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $cb_setup_target -sort_by_slack] {
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [$pin instance]
      if {$inst ne "NULL" && $previous ne "" && [get_property $pin direction] eq "output"} {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL" && [cb_hold_cell $db_inst]} {
          set delay [expr {$arrival - $previous}]
          if {$delay > $best_delay} {
            set best [$db_inst getName]
            set best_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {$best ne "" && ![dict exists $candidates $best]} { dict set candidates $best $best_delay }
  }
  set removed 0
  dict for {name delay} $candidates {
    set cell [$cb_block findInst $name]
    if {$cell eq "NULL"} continue
    # Hold slack of the endpoints after it, read after the cells taken off
    # before it
    set worst_hold 1e9
    foreach end [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
      set slack [get_property $end slack_min]
      if {$slack ne "" && $slack < $worst_hold} { set worst_hold $slack }
    }
    if {$worst_hold - $delay < $cb_hold_margin} continue
    set output [[$cell findITerm Y] getNet]
    set input [[$cell findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      $iterm disconnect
      $iterm connect $input
    }
    dict set ::touched_nets [$input getName] $input
    dict unset ::touched_insts $name
    dict unset ::touched_nets [$output getName]
    puts $cb_log "unhold $name [[$cell getMaster] getName], [format %.1f $delay] ps, hold after it [format %.1f $worst_hold] ps"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
  }
  incr cb_removed $removed
  info_line "clock balance: hold delay round $round, $removed of [dict size $candidates] delay cells off; [slack_text]"
  if {$removed == 0} break
}
close $cb_log
