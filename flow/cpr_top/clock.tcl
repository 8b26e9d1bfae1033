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
