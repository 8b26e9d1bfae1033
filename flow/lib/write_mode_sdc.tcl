# Mode constraints for hand-off

# Read each mode's SDC on the final netlist and write it back flat, so that
# the hand-off SDC needs none of the project's Tcl.
set design $::env(DESIGN_NAME)
set mode $::env(SDC_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(PROJECT_DIR)/constraints/$design/$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
utl::info FLW 941 "Hand-off: wrote ${design}_$mode.sdc"
