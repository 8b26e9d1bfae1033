# cpr_tile pins

proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc lane {index} {
  set first [expr {16 * $index}]
  concat [bits raw_data $first 16] [bits dl1_data $first 16] [bits dl2_data $first 16] [bits out_data $first 16]
}

# Group the pins from west to east
# Every pin is on the north edge, which faces the spine in both rows. Each
# lane keeps its raw, delay-line and output bits together, and the partials,
# totals, seeds and settings sit in the middle around en and clk.
set groups [list \
  [lane 0] \
  [lane 1] \
  [bits part_data 0 38] \
  [bits total_data 0 47] \
  [concat [bits cfg_ring_inner 0 16] [bits cfg_step 0 3]] \
  {scan_en scan_mode scan_in[0] scan_out[0] rst_n en clk scan_in[1] scan_out[1]} \
  [bits cfg_ring_outer 0 16] \
  [bits seed_data 0 12] \
  [bits seedraw_data 0 11] \
  [bits part_data 38 38] \
  [lane 2] \
  [lane 3]]

# Spread the groups over the edge with a gap between groups
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edge_y [expr {double([$die yMax]) / $dbu}]
set west [expr {double([$die xMin]) / $dbu + 1.0}]
set east [expr {double([$die xMax]) / $dbu - 1.0}]
set gap 1.0
set count [llength [concat {*}$groups]]
set step [expr {($east - $west - $gap * ([llength $groups] - 1)) / ($count - 1)}]
utl::info FLW 921 "Pins: $count on the north edge, [format %.3f $step] um apart"
if {$step < 0.09} {
  utl::error FLW 922 "The north edge is too short for $count pins"
}

# Alternate M5 and M3 so that pins of one layer stand two steps apart
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set x $west
set index 0
foreach group $groups {
  foreach name $group {
    set layer [expr {$index % 2 ? "M3" : "M5"}]
    lassign [dict get $tracks $layer] offset pitch width
    set track_x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $track_x $edge_y] \
      -pin_size [list $width 0.3] -force_to_die_boundary
    set x [expr {$x + $step}]
    incr index
  }
  set x [expr {$x + $gap}]
}
