# Block timing views

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
utl::info FLW 931 "Views: $design from $::env(VIEW_SOURCE) at the $corner corner"

# Load one corner alone, because with several loaded every view gets the slow
# corner's clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the SDC without driving cells, because write_timing_model counts the
# clock port's driving cell into every arc.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_cmd_saved
proc ::sta::set_drive_cell_cmd {args} {}
read_sdc $::env(SDC_FILE)
rename ::sta::set_drive_cell_cmd {}
rename ::sta::set_drive_cell_cmd_saved ::sta::set_drive_cell_cmd

# Use the extracted parasitics of a routed block, else estimates
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
utl::info FLW 932 "Views: wrote ${design}_$corner.lib and $design.lef"
