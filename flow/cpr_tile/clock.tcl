# cpr_tile clock tree

# Estimate clock wires on M5, because the platform's clock RC (51 ohm/um)
# is nearly three times what M5 gives and would overbuild the tree.
set_wire_rc -clock -layer M5
