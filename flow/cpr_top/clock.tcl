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

# Take the core reset register's clock pin off too. Its OR with en enables
# every clock gate of every tile, whose root gates see the edge early by the
# tiles' insertion delay; from the register tree, with en at the spine
# centre, core_reset to u_tile3/en missed setup by 21 ps at SS. It goes onto
# the clock net of the nearest tile pin after the tree (clock_leaves.tcl).
# The en register stays on the register tree, because it registers
# sym_in_valid and so must see the edge with the other port registers.
set core_reset_reg [$block findInst {u_core_control/core_reset$_DFF_P_}]
if {$core_reset_reg eq "NULL"} {
  utl::error FLW 975 "Clock: no core reset register u_core_control/core_reset"
}
[$core_reset_reg findITerm CLK] disconnect
utl::info FLW 976 "Clock: took the core reset register's clock pin off the tree"
