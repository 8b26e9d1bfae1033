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
