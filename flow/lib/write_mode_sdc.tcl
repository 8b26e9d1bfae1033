# Mode constraints for hand-off

set design $::env(DESIGN_NAME)
set mode $::env(SDC_MODE)
utl::info FLW 940 "Hand-off: $mode constraints of $design on 6_final"

# Load all three corners, so that the register that the SDC picks at the mean
# clock arrival is the one nearest the mean at every corner.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode as sign-off does, after the tree, and write it back flat. The
# port delays then carry the reference pin that the SDC chose, and the file
# needs none of the project's Tcl.
set clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$design/$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
foreach {choice pin} [array get ::clock_arrival::chosen] {
  utl::info FLW 942 "Hand-off: port delays of $mode count from [lindex [split $choice ,] 1]"
}
utl::info FLW 941 "Hand-off: wrote ${design}_$mode.sdc"
