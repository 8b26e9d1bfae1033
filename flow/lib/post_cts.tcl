# Timing repair after the clock tree

# Read the SDC again with the tree built, so that the port budgets count from
# the registers' mean clock arrival; the flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Free the scan controls again, so that hold repair also covers the shift
# paths into the scan inputs, which the functional SDC holds off.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Repair setup and hold, then legalize
set limits {}
if {[info exists ::env(REPAIR_MAX_BUFFER_PERCENT)]} {
  set limits [list -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT)]
}
repair_timing_helper {*}$limits
detailed_placement
check_placement -verbose
global_connect
set hold_buffers [llength [get_cells -quiet hold*]]
utl::info FLW 971 "Clock tree repair: $hold_buffers hold buffers"
