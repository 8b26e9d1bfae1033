# cpr_top floorplan

source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Snap to the placement sites and rows
proc on_site {x} {
  expr {round($x / 0.054) * 0.054}
}
proc next_site {x} {
  expr {ceil($x / 0.054 - 1e-6) * 0.054}
}
proc on_row {y} {
  expr {round($y / 0.27) * 0.27}
}

# Read the block sizes from their views
set tile_master [$db findMaster cpr_tile]
set sram_master [$db findMaster fakeram7_64x256]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Place the tile rows, north row mirrored to face the spine
set row_width [expr {4 * $tile_width + 3 * $tile_channel}]
set tile_west [on_site [expr {($die_width - $row_width) / 2}]]
set south_y [on_row $edge_margin]
set north_y [on_row [expr {$die_height - $edge_margin - $tile_height}]]
if {$tile_west < 0 || $north_y < $south_y + $tile_height} {
  utl::error FLW 951 "The die does not hold two rows of four tiles"
}
# Stand the tiles in lane order around the spine, north row 0 to 3 and south
# row 7 to 4 from west to east, so that every window's neighbours and the
# wrap from tile 7 to tile 0 sit in the same or the next column
for {set column 0} {$column < 4} {incr column} {
  set x [on_site [expr {$tile_west + $column * ($tile_width + $tile_channel)}]]
  place_macro -macro_name u_tile$column -location [list $x $north_y] -orientation MX
  place_macro -macro_name u_tile[expr {7 - $column}] -location [list $x $south_y] -orientation R0
}
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
utl::info FLW 952 "Tiles: [format %.2f $tile_width] x [format %.2f $tile_height] um, spine [format %.2f [expr {$spine_top - $spine_bottom}]] um high"

# Place the SRAM row at the middle of the spine, each facing pair with its
# pins toward a shared channel: the even SRAM mirrored on the west, the odd
# one upright on the east. The west and east halves stand apart by
# sram_centre_gap, which leaves every horizontal layer free across the spine
# at its centre for the combiner, the unwrap and the core control.
set sram_row_width [expr {8 * $sram_width + 4 * $sram_pin_channel + $sram_centre_gap}]
set sram_x [expr {($die_width - $sram_row_width) / 2}]
set sram_y [on_row [expr {($spine_bottom + $spine_top - $sram_height) / 2}]]
if {$sram_x < 0} {
  utl::error FLW 953 "The die is narrower than the SRAM row"
}
set sram_x [next_site $sram_x]
set pair_index 0
foreach pair $sram_pairs {
  if {$pair_index == 2} {
    set sram_x [next_site [expr {$sram_x + $sram_centre_gap}]]
  }
  place_macro -macro_name u_${pair}_even/u_macro -location [list $sram_x $sram_y] -orientation MY
  set sram_x [next_site [expr {$sram_x + $sram_width + $sram_pin_channel}]]
  place_macro -macro_name u_${pair}_odd/u_macro -location [list $sram_x $sram_y] -orientation R0
  set sram_x [next_site [expr {$sram_x + $sram_width}]]
  incr pair_index
}

# Keep standard cells in the spine and in the edge strips by removing every
# row beside the tiles, which leaves the tile channels and margins plain
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= round($spine_bottom * $dbu) && [$box yMax] <= round($spine_top * $dbu)}]
  set in_strip [expr {[$box yMax] <= round($south_y * $dbu) || [$box yMin] >= round(($north_y + $tile_height) * $dbu)}]
  # Leave out the row at each die edge, whose outer rail has no vias
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    set in_strip 0
  }
  if {!$in_spine && !$in_strip} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 955 "Rows: removed $removed beside the tiles, [llength [$block getRows]] left in the spine and the edge strips"

# Block the edge strips for global placement, which would otherwise draw
# logic toward the pins there; the placement script clears the blockages
# and moves the port buffers in. In the first placement of this outline the
# register file had followed the APB pins into the south strip.
odb::dbBlockage_create $block 0 0 [expr {round($die_width * $dbu)}] [expr {round($south_y * $dbu)}]
odb::dbBlockage_create $block 0 [expr {round(($north_y + $tile_height) * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

# Check that each edge strip holds a pair of M6 straps, because its rails
# reach the M7 mesh only through them
lassign [dict get $power_straps M6] strap_width strap_spacing strap_pitch strap_offset
set pair_height [expr {2 * $strap_width + $strap_spacing}]
foreach {strip_bottom strip_top} [list 0 $south_y [expr {$north_y + $tile_height}] $die_height] {
  set first [expr {$strap_offset + ceil(($strip_bottom - $strap_offset) / $strap_pitch) * $strap_pitch}]
  if {$first + $pair_height > $strip_top} {
    utl::error FLW 964 "The edge strip from [format %.2f $strip_bottom] to [format %.2f $strip_top] um holds no pair of M6 straps"
  }
}

# Pins
proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Spread pins evenly over the free tracks of one edge, clear of the power
# straps; each segment is {layer from to}
# Pins reach 0.5 um into the die, and 0.3 um on the east edge: there the
# core grid's last M5 strap pair ends at 356.952 um, and the M4 pads of its
# via stacks stood 36 nm from the inner ends of 0.5 um pins (M4.S.2 asks 40
# nm; 42 markers in the routed top, 881e957). On the west edge the pins cover
# both straps of the first pair, so the grid puts no via under them.
proc edge_pins {names edge segments straps} {
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
  set free {}
  foreach segment $segments {
    lassign $segment layer from to
    lassign [dict get $tracks $layer] offset pitch width
    set position [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]
    while {$position <= $to} {
      set clear 1
      if {[dict exists $straps $layer]} {
        lassign [dict get $straps $layer] strap_width spacing strap_pitch strap_offset
        set phase [expr {fmod($position - $strap_offset + 0.2, $strap_pitch)}]
        if {$phase < 2 * $strap_width + $spacing + 0.4} {
          set clear 0
        }
      }
      if {$clear} {
        lappend free [list $position $layer $width]
      }
      set position [expr {$position + $pitch}]
    }
  }
  set free [lsort -real -index 0 $free]
  set count [llength $names]
  if {[llength $free] < 2 * $count} {
    utl::error FLW 956 "$count pins do not fit on the $edge edge in $segments"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    lassign [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]] track layer width
    switch $edge {
      west {set location [list 0 $track]; set size [list 0.5 $width]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $track]; set size [list 0.3 $width]}
      north {set location [list $track [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.5]}
      south {set location [list $track 0]; set size [list $width 0.5]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 957 "Pins: $count on the $edge edge, [llength $free] free tracks in $segments"
}

# Symbols in on the west edge and out on the east edge, both across the
# spine: north tiles' lanes above the clock, south tiles' lanes below it, on
# M6 over the whole spine and on M4 beside the strips, clear of the SRAMs
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set sram_bottom $sram_y
set sram_top [expr {$sram_y + $sram_height}]
set south_half [list [list M4 $spine_bottom $sram_bottom] [list M6 $spine_bottom [expr {$spine_middle - 1.5}]]]
set north_half [list [list M4 $sram_top $spine_top] [list M6 [expr {$spine_middle + 1.5}] $spine_top]]
edge_pins [concat [bits sym_in_data 256 256] sym_in_valid] west $south_half $power_straps
edge_pins {clk} west [list [list M6 [expr {$spine_middle - 1.5}] [expr {$spine_middle + 1.5}]]] $power_straps
edge_pins [bits sym_in_data 0 256] west $north_half $power_straps
edge_pins [concat [bits sym_out_data 256 256] sym_out_valid] east $south_half $power_straps
edge_pins [bits sym_out_data 0 256] east $north_half $power_straps

# Soft bits in on the north edge and out on the south edge, on M7 over the
# tiles, each at least 8 um inside a tile's edge: in the run of 3c05aee the
# detailed router's 38 last violations were soft_in nets that jogged on M6
# into the tiles' edge rings within 30 um of the north edge, all within
# 7.5 um of a tile's edge (shorts to VDD and VSS at x 85.9 to 93.7, 170.4 to
# 181.8, 258.7 to 269.6 and 344.6 um; the tiles span 5.4 to 90.45, 92.61 to
# 177.66, 179.82 to 264.87 and 267.03 to 352.08 um)
set control_end 40.0
set far_end [expr {$die_width - 2.0}]
set soft_keepout 8.0
set soft_segments {}
for {set column 0} {$column < 4} {incr column} {
  set west [expr {$tile_west + $column * ($tile_width + $tile_channel)}]
  set from [expr {max($west + $soft_keepout, $control_end)}]
  set to [expr {min($west + $tile_width - $soft_keepout, $far_end)}]
  lappend soft_segments [list M7 $from $to]
}
edge_pins [concat [bits soft_in_data 0 576] soft_in_valid] north $soft_segments $power_straps
edge_pins [concat [bits soft_out_data 0 576] soft_out_valid] south $soft_segments $power_straps

# Resets, APB and scan on the south edge at the west corner
set control [list rst_n apb_presetn apb_pclk apb_psel apb_penable apb_pwrite \
  {*}[bits apb_paddr 0 8] {*}[bits apb_pwdata 0 32] {*}[bits apb_prdata 0 32] apb_pready apb_pslverr \
  scan_en scan_mode {*}[bits scan_in 0 19] {*}[bits scan_out 0 19]]
edge_pins $control south [list [list M7 2.0 [expr {$control_end - 2.0}]]] $power_straps
