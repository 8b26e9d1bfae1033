# cpr_tile root clock gates

# Place the root clock gates and the en driver beside the en and clk pins
# before global placement, and fix them there. Left to the placer, the gates
# followed their registers over the whole tile, and en took 261 ps at SS from
# its pin to the farthest gate through the input buffer and the long net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set en_net [[$block findBTerm en] getNet]

# Find the gates whose enable comes from the en port
set gates {}
foreach iterm [$en_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] eq "ENA" && [string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    utl::error FLW 951 "en drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no clock gate enable"
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 952 "en drives no clock gate"
}

# Drive en from one buffer of its own
# The port net and the buffer are marked do-not-touch, so that port buffering
# and repair leave en with this one stage. Supplies are connected first,
# because global_connect skips do-not-touch cells.
set driver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set driver [odb::dbInst_create $block $driver_master en_driver]
set gate_net [odb::dbNet_create $block en_gates]
foreach gate $gates {
  [$gate findITerm ENA] connect $gate_net
}
[$driver findITerm A] connect $en_net
[$driver findITerm Y] connect $gate_net
global_connect
$en_net setDoNotTouch 1
$driver setDoNotTouch 1

# Find the rows at the spine edge, the nearest first
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lmap item [lsort -integer -decreasing -index 0 $rows] {lindex $item 1}]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Centre the cluster between the en and clk pins
set en_box [[$block findBTerm en] getBBox]
set clk_box [[$block findBTerm clk] getBBox]
set centre_x [expr {([$en_box xCenter] + [$clk_box xCenter]) / 2}]

# Place the driver in the edge row and the gates in the next rows, five to a
# row with two sites between neighbours
set per_row 5
set gap [expr {2 * $site_width}]
set cluster [list [list $driver]]
for {set first 0} {$first < [llength $gates]} {incr first $per_row} {
  lappend cluster [lrange $gates $first [expr {$first + $per_row - 1}]]
}
set placed {}
foreach insts $cluster row [lrange $rows 0 [expr {[llength $cluster] - 1}]] {
  set row_box [$row getBBox]
  set width 0
  foreach inst $insts {
    incr width [expr {[[$inst getMaster] getWidth] + $gap}]
  }
  set x [expr {$centre_x - ($width - $gap) / 2}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr x [expr {[[$inst getMaster] getWidth] + $gap}]
  }
}

# Check that nothing placed before, such as a tap, lies under the cluster
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || $inst in $placed} {
    continue
  }
  set box [$inst getBBox]
  foreach member $placed {
    set other [$member getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      utl::error FLW 953 "[$member getName] overlaps [$inst getName]"
    }
  }
}

utl::info FLW 954 "Root clock gates: [llength $gates] gates and en_driver fixed at x [format %.2f [expr {double($centre_x) / $dbu}]] um beside the en and clk pins"
