# Scan chain stitching

source $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Order flops down and up columns, starting at the column nearest the scan input
proc serpentine {flops start_x from_top column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {int(abs($x - $start_x) / $column_width)}] $y [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    dict lappend columns [lindex $item 0] $item
  }
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {($column % 2 == 0) == $from_top ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $columns $column]] {
      lappend ordered [lindex $item 3]
    }
  }
  return $ordered
}

# Keep the flops of one clock gate together, in the order in which the
# serpentine first meets each gate, so that few chain hops cross between
# branches of the clock tree and need hold buffers
proc group_by_clock {ordered} {
  set groups {}
  foreach inst $ordered {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [concat {*}[dict values $groups]]
}

# Move each synchronizer's later stages right behind its first stage
proc keep_synchronizers {ordered stages} {
  set first [lindex $stages 0]
  set later {}
  foreach inst $ordered {
    foreach stage [lrange $stages 1 end] {
      if {[string match "*/$stage*" [$inst getName]]} {
        dict set later [$inst getName] $inst
      }
    }
  }
  set result {}
  foreach inst $ordered {
    set name [$inst getName]
    if {[dict exists $later $name]} {
      continue
    }
    lappend result $inst
    if {[regexp "^(.*)/${first}(.*)\$" $name -> path rest]} {
      foreach stage [lrange $stages 1 end] {
        dict for {other follower} $later {
          if {[string match "$path/$stage*" $other]} {
            lappend result $follower
          }
        }
      }
    }
  }
  if {[llength $result] != [llength $ordered]} {
    utl::error FLW 914 "A synchronizer stage has no first stage in its chain"
  }
  return $result
}

# Remove the tie and buffers that drove a port before it joined a chain
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 911 "[$block getName] has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_chain"]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_QN_chain"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops of each clock
set chains_by_clock {}
foreach chain $scan_chains {
  dict lappend chains_by_clock [lindex $chain 2] $chain
}
set chain_report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock chains} $chains_by_clock {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x [$inst getName] $inst]
    }
  }
  set flops [lsort -integer -index 0 [lsort -index 1 $flops]]
  set count [llength $flops]
  set parts [llength $chains]
  utl::info FLW 912 "Scan: $count flops on $clock in $parts chains"

  # Stitch each part of the clock's flops
  set first 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set last [expr {$first + ($count - $first) / $parts - 1}]
    incr parts -1
    set members [lmap item [lrange $flops $first $last] {lindex $item 2}]
    set first [expr {$last + 1}]

    set pin [[$block findBTerm $scan_in] getBBox]
    set from_top [expr {[$pin yMin] > [[$block getDieArea] yCenter]}]
    set ordered [group_by_clock [serpentine $members [$pin xMin] $from_top [expr {$scan_column_width * $dbu}]]]
    if {[info exists scan_synchronizer_stages]} {
      set ordered [keep_synchronizers $ordered $scan_synchronizer_stages]
    }

    set previous [port_net $block $scan_in]
    puts $chain_report "chain $scan_in $scan_out $clock [llength $ordered]"
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
      puts $chain_report "  [$inst getName]"
    }

    set out_port [$block findBTerm $scan_out]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_drivers $old_net
    }
    $out_port connect $previous
    utl::info FLW 913 "Scan: $scan_in to $scan_out through [llength $ordered] flops"
  }
}
close $chain_report

# Connect the supplies of cells added since the grid
global_connect
