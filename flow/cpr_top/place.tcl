# cpr_top placement

source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl

# Move each pass-through flop into its spine strip, straight below its
# soft_in pin or above its soft_out pin; legalization then packs them into the
# rows there. Over the tiles the top has only vertical M7, so a flop that
# global placement left at another x would need a jog in the spine.
# Stage 1 goes beside the north tiles and stage 2 beside the south tiles.
set block [ord::get_db_block]
set rows_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set rows_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set sram_bottom $rows_top
set sram_top $rows_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set north_y [expr {($rows_top + $sram_top) / 2}]
set south_y [expr {($rows_bottom + $sram_bottom) / 2}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_pass_through/north_data\\?\[(\d+)\\?\]} $name -> bit]} {
    set y $north_y
    set pin [$block findBTerm "soft_in_data\[$bit\]"]
  } elseif {[regexp {^u_pass_through/soft_out_data\\?\[(\d+)\\?\]} $name -> bit]} {
    set y $south_y
    set pin [$block findBTerm "soft_out_data\[$bit\]"]
  } else {
    continue
  }
  set x [[$pin getBBox] xMin]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 958 "Pass-through: moved $moved flops into the spine strips, each in line with its pin"
if {$moved != 1152} {
  utl::error FLW 959 "Pass-through: expected 1152 flops, found $moved"
}

# Put the core reset register at the spine centre, in the south strip
# between the south tiles' pins and the SRAM row, since its OR with en drives
# a tree to all eight tile pins and every clock gate. Global placement had
# drawn it 34 um from the west edge, 260 um from the east tiles. The en
# register stays where global placement puts it, beside the feeder that
# computes its input: at the centre, on the register tree, a trial clocked it
# at 737 ps and missed u_tile3/en by 181 ps after the tree's repair.
set register [$block findInst {u_core_control/core_reset$_DFF_P_}]
if {$register eq "NULL"} {
  utl::error FLW 960 "Placement: no core reset register u_core_control/core_reset"
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {round(($rows_bottom + $sram_bottom) / 2)}]
$register setLocation $centre_x $centre_y
utl::info FLW 961 "Placement: core reset register at [format {%.2f %.2f} [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]] um"

source $::env(PROJECT_DIR)/flow/lib/scan_stitch.tcl
