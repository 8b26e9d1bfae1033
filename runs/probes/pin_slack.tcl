# Boundary pin slack probe
# Run through the flow's ORFS setup (run RUN_SCRIPT=...) with PS_CORNER,
# PS_DB, PS_SPEF and PS_SDC set

set corner $::env(PS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PS_DB)
if {$::env(PS_SPEF) ne ""} {
  read_spef $::env(PS_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc ps {value} {
  return [format %.1f $value]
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
  group_slack sram_$group $pins max
}

# Collect the tile scan inputs
set scan_pins [get_pins -filter "direction == input" u_tile*/scan_in*]
group_slack tile_scan_in $scan_pins min
group_slack tile_scan_in $scan_pins max

# Count the buffers between each SRAM write data pin and its register
set chains [dict create]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input && name =~ wd_in*"] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set buffers {}
    while {1} {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend buffers [[$driver getInst] getName]
      set iterm [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    }
    set root [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
    dict lappend chains $root {*}$buffers
  }
}
# A hold buffer is a delay cell (HB*) or a buffer that a hold repair named
# (hold*, eco_hold_*, eco_delay_*, whatever its hierarchy); one that feeds a
# single SRAM pin sits after the fork to the pair
proc is_hold_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set leaf [lindex [split $name /] end]
  return [expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^(hold|eco_hold_|eco_delay_)} $leaf]}]
}
set buffer_count 0
set shared 0
set hold_count 0
set hold_shared 0
set single {}
dict for {root buffers} $chains {
  set unique [lsort -unique $buffers]
  incr buffer_count [llength $unique]
  foreach buffer $unique {
    set is_shared [expr {[llength [lsearch -all -exact $buffers $buffer]] > 1}]
    incr shared $is_shared
    if {[is_hold_buffer $buffer]} {
      incr hold_count
      incr hold_shared $is_shared
      if {!$is_shared} { lappend single $buffer }
    }
  }
}
puts "WRITEBUFFERS $::corner write bits [dict size $chains], buffers to the SRAM pins $buffer_count ($shared feed more than one pin), hold buffers $hold_count ($hold_shared feed more than one pin)"
foreach buffer $single {
  set inst [[ord::get_db_block] findInst $buffer]
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  puts "WRITEHOLD_SINGLE $buffer [[$inst getMaster] getName] -> [join $pins {, }]"
}
