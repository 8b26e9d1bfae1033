# Before repair after global placement

# Release the scan controls from case analysis so that repair_design buffers
# their fanout, which it skips on constant nets. Each later stage reads the
# SDC again with the case analysis in place.
unset_case_analysis [get_ports {scan_en scan_mode}]
