# cpr_top setup

# Scan chains
# Each chain is {scan input, scan output, clock}. Chains 0 to 15 run through
# the tiles and are wired in the RTL, so only the top's own are listed.
set scan_chains {
  {scan_in[16] scan_out[16] clk}
  {scan_in[17] scan_out[17] clk}
  {scan_in[18] scan_out[18] apb_pclk}
}
set scan_column_width 10.8

# Keep each synchronizer's stages in order and together in its chain, so that
# a first stage feeds its second stage and nothing else.
set scan_synchronizer_stages {stage1 stage2}

# Spine plan
# The edge strips hold the soft-bit and control port buffers, three rows each
set tile_channel $::env(TOP_TILE_CHANNEL)
set edge_margin 1.62
set sram_pin_channel $::env(TOP_SRAM_CHANNEL)
set sram_centre_gap $::env(TOP_SRAM_GAP)
set sram_pairs {dl1_west dl2_west dl1_east dl2_east}

# Power straps by layer: width, spacing between the pair, pitch, offset
set power_straps {
  M5 {0.12 0.072 2.7 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.544 10.8 2.7}
  M8 {1.6 1.6 21.6 5.4}
  M9 {1.6 1.6 21.6 16.2}
}
