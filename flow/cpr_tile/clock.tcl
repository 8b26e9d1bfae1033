# cpr_tile clock tree

# Estimate clock wires on M5, because the platform's clock RC (51 ohm/um)
# is nearly three times what M5 gives and would overbuild the tree.
set_wire_rc -clock -layer M5

# Raise the signal wire resistance for the tree step alone, because the tree
# builder's long-wire repair takes its length limit from it. At the platform's
# 32 ohm/um the limit is 151 um, so the root clock gates beside the pins
# drove the runs of up to 135 um to their branches' first buffers themselves
# (ICGx1, up to 139 ps at SS) and the tree was balanced to the slowest one.
# At 90 ohm/um the limit is 90 um, so those runs get repeaters before the
# branches are balanced.
# clock_repair.tcl restores the platform's estimates before timing repair.
set_wire_rc -signal -resistance 0.09 -capacitance 0.173323
