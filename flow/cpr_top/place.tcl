# cpr_top placement

source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl

# Move each pass-through stage into its spine strip, keeping the x that global
# placement chose; legalization then packs them into the rows there. Stage 1
# goes beside the north tiles and stage 2 beside the south tiles.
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
  if {[string match {u_pass_through/north_data*} $name]} {
    set y $north_y
  } elseif {[string match {u_pass_through/soft_out_data*} $name]} {
    set y $south_y
  } else {
    continue
  }
  lassign [$inst getLocation] x
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 958 "Pass-through: moved $moved flops into the spine strips"

source $::env(PROJECT_DIR)/flow/lib/scan_stitch.tcl
