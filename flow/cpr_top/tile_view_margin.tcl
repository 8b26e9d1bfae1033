# cpr_top setup margin at the tile clock pins

# The tile's timing view holds one setup value for each input pin, which
# OpenSTA's write_timing_model takes without the on-chip variation derates
# and at a sharp input slew. Flat timing of the routed top of 1f4e366 against
# the top's own timing on the views, over the 512 raw_data pins at SS: the
# flat slack came 21 to 27 ps short at input slews under 40 ps, 39 ps at 40
# to 80 ps, 45 ps at 80 to 120 ps and 53 ps at 120 to 160 ps, and 30 pins
# met in the views and missed or nearly missed flat. The ECO sessions
# therefore time the paths into the tiles with more setup uncertainty at
# each tile's clock pin, and the repair ECO sharpens the slowest tile pins.
set tile_view_margin 50.0

# Uncertainty of clk for setup or hold, as the SDC gives it
proc tile_view_clock_uncertainty {sdc_file check} {
  set file [open $sdc_file]
  set text [read $file]
  close $file
  if {![regexp "set_clock_uncertainty\\s+-$check\\s+(\[0-9.\]+)\\s+\\\[get_clocks clk\\\]" $text -> value]} {
    utl::error FLW 978 "Tile view margin: no $check uncertainty of clk in $sdc_file"
  }
  return $value
}

set tile_clock_pins [get_pins -quiet u_tile*/clk]
if {[llength $tile_clock_pins] != 8} {
  utl::error FLW 979 "Tile view margin: expected 8 tile clock pins, found [llength $tile_clock_pins]"
}
# A pin's uncertainty takes the place of its clock's, so the pins carry the
# clock's hold uncertainty as well.
set tile_setup_uncertainty [expr {[tile_view_clock_uncertainty $::env(FLOW_SDC) setup] + $tile_view_margin}]
set tile_hold_uncertainty [tile_view_clock_uncertainty $::env(FLOW_SDC) hold]
set_clock_uncertainty -setup $tile_setup_uncertainty $tile_clock_pins
set_clock_uncertainty -hold $tile_hold_uncertainty $tile_clock_pins
utl::info FLW 977 "Tile view margin: setup uncertainty $tile_setup_uncertainty ps and hold uncertainty $tile_hold_uncertainty ps at the 8 tile clock pins"
