# cpr_top port register clocks

# Sign-off holds the clock of every register at a core port within 5% of the
# period (47 ps) of the mean arrival of the top's registers, at every corner.
# The tree builder balances the gated branches only coarsely, and on the
# outline of the die-area goal the input stages spread over 112 and 126 ps.
# Each round reads the arrivals at the slow and the fast corner, gives the
# early port registers of a clock net delay buffers of their own, and hangs
# the late ones on a buffer of their own fed from an earlier leaf of the same
# branch, never above a clock gate. Needs the sign-off SDC helper and
# propagated clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_window 25.0
set port_rounds 6
set delay_master BUFx2_ASAP7_75t_L
set drive_master BUFx4_ASAP7_75t_L
set lead_master BUFx6f_ASAP7_75t_L
set ::port_buffers 0

# Collect the port registers of clk
set port_pins [get_ports -quiet {sym_in_data[*] sym_in_valid soft_in_data[*] soft_in_valid}]
set port_registers [dict create]
foreach pin [get_fanout -from $port_pins -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
set port_pins [get_ports -quiet {sym_out_data[*] sym_out_valid soft_out_data[*] soft_out_valid}]
foreach pin [get_fanin -to $port_pins -startpoints_only -flat] {
  if {[$pin instance] ne "NULL"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
utl::info FLW 960 "Port clocks: [dict size $port_registers] port registers"

# Arrival of a clock pin at both corners, in ps from the mean
proc port_deviation {pin means} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set deviation {}
  foreach corner {slow fast} {
    if {![dict exists $times clk $corner]} {
      return {}
    }
    lappend deviation [expr {1e12 * ([dict get $times clk $corner] - [dict get $means $corner])}]
  }
  return $deviation
}

# Net driver and its input net, through buffers only
proc port_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return NULL
      }
      return [[$driver findITerm A] getNet]
    }
  }
  return NULL
}

# Nets of a clock branch below its gate or the clock port, through buffers
proc port_domain {net} {
  while {1} {
    set parent [port_parent $net]
    if {$parent eq "NULL"} {
      break
    }
    set net $parent
  }
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

# Members in runs of at most twelve by x, so that no buffer drives more
proc port_chunks {members} {
  set sorted [lsort -integer -index 0 [lmap member $members {
    list [lindex [[[lindex $member 0] getInst] getLocation] 0] $member
  }]]
  set chunks {}
  for {set start 0} {$start < [llength $sorted]} {incr start 12} {
    lappend chunks [lmap entry [lrange $sorted $start [expr {$start + 11}]] {lindex $entry 1}]
  }
  return $chunks
}

# A net that clocks registers directly
proc port_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Arrival at a net's driver output at the slow corner, in ps
proc port_net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e9
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1e9
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return 1e9
  }
  return [expr {1e12 * [dict get $times clk slow]}]
}

for {set round 1} {$round <= $port_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set early [dict create]
  set late [dict create]
  set worst 0.0
  set outside 0
  dict for {pin corners} $pins {
    set inst [$pin instance]
    if {![dict exists $port_registers [get_full_name $inst]]} {
      continue
    }
    set deviation [port_deviation $pin $means]
    if {$deviation eq ""} {
      continue
    }
    lassign $deviation slow fast
    set worst [expr {max($worst, abs($slow), abs($fast))}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {max($slow, $fast) > $port_window} {
      dict lappend late [$net getName] [list $iterm [expr {max($slow, $fast)}]]
      incr outside
    } elseif {min($slow, $fast) < -$port_window} {
      dict lappend early [$net getName] [list $iterm [expr {min($slow, $fast)}]]
      incr outside
    }
  }
  utl::info FLW 961 "Port clocks: round $round, worst [format %.1f $worst] ps from the mean, $outside port registers outside +-$port_window ps"
  if {$outside == 0} {
    break
  }

  # Delay the early ones of each net by buffers beside them
  dict for {net_name all_members} $early {
    foreach members [port_chunks $all_members] {
      set lead [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      set stages [expr {max(1, int(ceil(-$lead / 30.0)))}]
      set net [$block findNet $net_name]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign [[[lindex $member 0] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set master [expr {$stage == $stages ? $drive_master : $delay_master}]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_delay_${round}_[incr ::port_buffers]"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block "port_clock_$::port_buffers"]
        $output setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        set net $output
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
  }

  # Hang the late ones of each net on a buffer of their own, fed from the
  # leaf net of the same branch within 60 um whose arrival covers the
  # lateness and a buffer's delay; a lead buffer of an earlier round moves to
  # the leaf that covers what is left. Upper nets are no feeds: loaded with
  # lead buffers, the trunk made every register below it later (up to 260 ps
  # in a trial), and nets one level above the leaves left the north stage
  # 98 ps late.
  dict for {net_name members} $late {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set lateness [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]

    # Take late ones off a delay buffer of an earlier round
    if {[string match port_delay_* [$driver getName]]} {
      set parent [port_parent $net]
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $parent
      }
      continue
    }
    if {[string match port_lead_* [$driver getName]]} {
      set feed [[$driver findITerm A] getNet]
      set target [expr {[port_net_arrival $feed] - $lateness + 10.0}]
    } else {
      set target [expr {[port_net_arrival $net] - $lateness - 20.0}]
    }

    set chunks [expr {[string match port_lead_* [$driver getName]] ? [list $members] : [port_chunks $members]}]
    foreach members $chunks {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign [[[lindex $member 0] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set best NULL
      set best_error 1e9
      foreach candidate [port_domain $net] {
        if {[string match port_clock_* [$candidate getName]] || [$candidate getName] eq $net_name} {
          continue
        }
        set candidate_driver [$candidate getFirstOutput]
        if {$candidate_driver eq "NULL" || ![port_leaf $candidate]} {
          continue
        }
        lassign [$candidate_driver getAvgXY] found candidate_x candidate_y
        set distance [expr {(abs($candidate_x - $x) + abs($candidate_y - $y)) / double($dbu)}]
        if {$distance > 60.0} {
          continue
        }
        set error [expr {abs([port_net_arrival $candidate] + 0.25 * $distance - $target)}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      if {$best eq "NULL"} {
        continue
      }

      # Move a lead buffer of an earlier round onto the better net
      if {[string match port_lead_* [$driver getName]]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $best
        continue
      }
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $lead_master] "port_lead_${round}_[incr ::port_buffers]"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set output [odb::dbNet_create $block "port_clock_$::port_buffers"]
      $output setSigType CLOCK
      [$cell findITerm A] connect $best
      [$cell findITerm Y] connect $output
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
  global_connect
}
