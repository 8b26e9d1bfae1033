# Boundary pin slack probe
# Run through the flow's ORFS setup (run RUN_SCRIPT=...) with PS_CORNER,
# PS_DB, PS_SPEF and PS_SDC set

set corner $::env(PS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PS_DB)
read_spef $::env(PS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc ps {value} {
  return [format %.1f [expr {$value * 1e12}]]
}

# Report the worst slack of each pin group and how many of its pins are checked
proc group_slack {name pins path_delay} {
  set mode [file rootname [file tail $::env(PS_SDC)]]
  set paths [find_timing_paths -to $pins -path_delay $path_delay \
    -group_path_count [llength $pins] -endpoint_path_count 1 -sort_by_slack]
  set checked [dict create]
  foreach path $paths {
    dict set checked [get_full_name [get_property $path endpoint]] 1
  }
  if {![llength $paths]} {
    puts "PINSLACK $mode $::corner $name $path_delay checked 0 of [llength $pins] worst none"
    return
  }
  set worst [lindex $paths 0]
  set worst_pin [get_full_name [get_property $worst endpoint]]
  puts "PINSLACK $mode $::corner $name $path_delay checked [dict size $checked] of [llength $pins] worst [ps [get_property $worst slack]] ps at $worst_pin"
  report_checks -to [get_pins $worst_pin] -path_delay $path_delay -format full_clock_expanded -digits 1
}

# Collect the SRAM inputs
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
foreach group {addr_in wd_in we_in ce_in} {
  set pins [get_pins -of_objects $srams -filter "direction == input && name =~ $group*"]
  group_slack sram_$group $pins min
}

# Collect the tile scan inputs
set scan_pins [get_pins -filter "direction == input" u_tile*/scan_in*]
group_slack tile_scan_in $scan_pins min
group_slack tile_scan_in $scan_pins max
