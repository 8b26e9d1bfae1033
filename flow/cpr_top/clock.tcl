# cpr_top clock tree

# Estimate clock wires on M5, because the platform's clock RC (51 ohm/um)
# is nearly three times what M5 gives.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off clk before the tree, because the tree builder
# would put them on the tiles' macro tree, which it clocks early by the
# tiles' insertion delay. They go back onto the register tree afterwards.
# The tiles stay, so that their insertion delay is balanced against the
# top's registers.
set block [ord::get_db_block]
set detached [open $::env(RESULTS_DIR)/macro_clocks.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  puts $detached "[$inst getName] [[$pin getNet] getName]"
  $pin disconnect
  incr count
}
close $detached
utl::info FLW 972 "Clock: took $count SRAM clock pins off the tree"

# Take the clock pins of the en and core reset registers off too. Their OR
# enables every clock gate of every tile, and the tiles' root gates see the
# edge with the tiles' clock pins, a tile's insertion delay (about 260 ps at
# SS) before the registers. en registers sym_in_valid, so it stays on the
# register tree, within 5% of the period of the mean, but on a net that
# clock_leaves.tcl picks, and the core reset register goes with it: the tree
# builder gave en a leaf at 753 ps, 100 ps after the mean and 385 ps after
# u_tile3's pin, and u_tile3/en missed by 29 ps at SS after the tree's
# repair. Clocked from a tile pin's net, the core reset register needed hold
# delay into the top's registers, which the repair put on the OR's output,
# shared with en.
foreach name {u_core_control/core_reset$_DFF_P_ u_core_control/en$_DFF_P_} {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    utl::error FLW 975 "Clock: no register $name"
  }
  [$register findITerm CLK] disconnect
  utl::info FLW 976 "Clock: took $name's clock pin off the tree"
}

# Clone each clock gate by tile column, so that no gated branch spans more
# than one column of the spine. The tree builder balances a gated branch
# only coarsely against the rest, and in the run of 343f65c the combiner's
# capture gate clocked its flops along the whole spine; a clone stands at
# the middle of its own sinks, with the original's clock, enable and test
# enable, and the original moves to the middle of the sinks that it keeps.
set column_edges {}
set north_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile" && [[$inst getBBox] yMin] > [[$block getDieArea] yMax] / 2} {
    lappend north_tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set north_tiles [lsort -integer -index 0 $north_tiles]
foreach west [lrange $north_tiles 0 end-1] east [lrange $north_tiles 1 end] {
  lappend column_edges [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
proc column_of {x edges} {
  set column 0
  foreach edge $edges {
    if {$x > $edge} {
      incr column
    }
  }
  return $column
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sinks [column_of $x $column_edges] $iterm
  }
  if {[dict size $sinks] < 2} {
    continue
  }
  # Keep the original on the column with the most sinks
  set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {column members} $sinks {list $column [llength $members]}]]] 0]
  dict for {column members} $sinks {
    if {$column == $keep} {
      # Move the original to the middle of the sinks that it keeps
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      continue
    }
    set name "[$gate getName]_column$column"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_column$column"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect

# Buffer the enables again, since each clone's enable joins the net of its
# original's enable, a leaf of the enable's buffer tree in another column
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
utl::info FLW 978 "Clock: [llength $gates] clock gates, $clones clones added by tile column"
