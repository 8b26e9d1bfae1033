# cpr_tile setup

# Scan chains
# Each chain is {scan input, scan output, clock}. Chains of one clock share
# its flops in equal parts from west to east.
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
}
set scan_column_width 5.4
