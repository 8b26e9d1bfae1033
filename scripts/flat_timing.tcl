# Flat timing of cpr_top with its tiles

sta::set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set started [clock seconds]

# Print progress with the elapsed time
proc progress {text} {
  puts "flat-timing: [expr {[clock seconds] - $::started}] s, $text"
  flush stdout
}

proc plain_name {object} {
  return [string map {\\ ""} [get_full_name $object]]
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [plain_name $object]
  }
  return $found
}

# Find the pin or port that a report names
# Try both spellings, because reports escape brackets inside instance names but not in bus bits.
proc find_reported {name} {
  set plain [string map {\\ ""} $name]
  set escaped [string map {\\\[ \\\[ \\\] \\\] \[ \\\[ \] \\\]} $name]
  foreach pattern [list $name $escaped] {
    foreach kind {pin port} {
      foreach object [get_${kind}s -quiet $pattern] {
        if {[plain_name $object] eq $plain} {
          return [list $kind $object]
        }
      }
    }
  }
  return {}
}

proc in_tile {object} {
  return [regexp {^u_tile\d+/} [plain_name $object]]
}

# Read one corner of the kit and the SRAM
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(FLAT_SRAM_LIB)
progress "read the $corner Liberty"

# Link both levels
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cpr_top
progress "linked cpr_top"

# Count instances left without a cell
# Count taps, fill and decaps apart, because they have no Liberty view and no timing.
set unlinked 0
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    incr physical
  } else {
    incr unlinked
    if {$unlinked <= 20} {
      puts "FLAT unlinked_instance [plain_name $cell] [get_property $cell ref_name]"
    }
  }
}
puts "FLAT link unlinked $unlinked physical_only $physical"

# Read the parasitics of the top and of each tile copy
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  puts "FLAT spef top $::env(FLAT_TOP_SPEF)"
}
set tiles [lsort -dictionary [names [get_cells -filter "ref_name == cpr_tile" *]]]
puts "FLAT tiles [llength $tiles]"
if {$::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
    puts "FLAT spef $tile $::env(FLAT_TILE_SPEF)"
  }
}

# Count the unannotated drivers that have loads
# Drivers without a load (dummy clock loads of the tree, unread inputs) have no net to extract.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set listed [open $out/annotation.rpt]
set loaded 0
set unloaded 0
foreach line [split [read $listed] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  lassign [find_reported $name] kind object
  set net unknown
  if {$kind eq "pin"} {
    set net [$object net]
  } elseif {$kind eq "port"} {
    set net [get_nets -quiet [get_full_name $object]]
  }
  set loads 0
  if {$net ni {unknown NULL ""}} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![$load is_top_level_port]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$net ne "unknown" && !$loads} {
    incr unloaded
  } else {
    incr loaded
    if {$loaded <= 20} {
      puts "FLAT unannotated_driver $name"
    }
  }
}
close $listed
puts "FLAT annotation unannotated_loaded $loaded unannotated_unloaded $unloaded"
progress "read the parasitics"

# Read the functional constraints
# Mark the tree as built, because the SDC places its port delays at the mean clock arrival only then.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Set the sign-off derates and uncertainty
# Set them here again to keep the session matched to sign-off if the SDC changes.
set derate $::env(FLAT_DERATE)
set macro_derate $::env(FLAT_MACRO_DERATE)
set_timing_derate -early -cell_delay [expr {1.0 - $derate}]
set_timing_derate -early -net_delay [expr {1.0 - $derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $derate}]
set_timing_derate -late -net_delay [expr {1.0 + $derate}]
# Derate the SRAM twice as much, because its Liberty is typical only.
set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay [expr {1.0 + $macro_derate}] [get_lib_cells */fakeram7_64x256]
set_clock_uncertainty -setup $::env(FLAT_SETUP_UNCERTAINTY) [get_clocks clk]
set_clock_uncertainty -hold $::env(FLAT_HOLD_UNCERTAINTY) [get_clocks clk]
puts "FLAT constraints $::env(FLAT_SDC) derate $derate macro_derate $macro_derate setup_uncertainty $::env(FLAT_SETUP_UNCERTAINTY) hold_uncertainty $::env(FLAT_HOLD_UNCERTAINTY)"
progress "read the constraints"

# Write the clock arrivals of the core registers
if {$::env(FLAT_TASK) eq "skew"} {
  set arrivals [open $out/clock_arrivals.txt w]
  puts $arrivals "# pin late_ps early_ps"
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    puts $arrivals "[plain_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    incr count
  }
  close $arrivals
  puts "FLAT arrivals $count $out/clock_arrivals.txt"
  report_clock_skew -setup -digits 1 > $out/clock_skew_setup.rpt
  report_clock_skew -hold -digits 1 > $out/clock_skew_hold.rpt
  progress "wrote the clock arrivals"
  exit
}

# Check that endpoints are constrained
# check_setup also lists endpoints that only a set_max_delay from an unclocked port bounds (the reset
# synchronizers). Time each listed endpoint again, and count it apart when a bound path reaches it.
check_setup -verbose -no_clock -loops -generated_clocks > $out/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set listed [open $out/unconstrained.rpt]
set unconstrained 0
set bounded 0
foreach line [split [read $listed] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  lassign [find_reported $name] kind object
  set ends {}
  if {$kind ne ""} {
    set ends [find_timing_paths -to $object -path_delay max]
  }
  if {[llength $ends] && ![[lindex $ends 0] is_unconstrained] && [[lindex $ends 0] is_path_delay]} {
    incr bounded
    puts "FLAT bounded_endpoint $name [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
  } else {
    incr unconstrained
    if {$unconstrained <= 50} {
      puts "FLAT unconstrained_endpoint $name"
    }
  }
}
close $listed
puts "FLAT constrained unconstrained $unconstrained bounded_by_max_delay $bounded"
progress "checked the constraints"

# Time one group for one check
# Report the worst slack, the endpoints, and the pins or tile bits that no path reached.
# A startpoint inside a tile or at a port counts as foreign where the group must start at the top's registers.
proc measure {group check arguments expected {bits {}} {top_start 0}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$arguments -path_delay $delay -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set worst ""
  set unconstrained 0
  set foreign 0
  set starts {}
  set reached {}
  set endpoints [open $::out/${group}_$check.end w]
  foreach end $ends {
    set pin [$end pin]
    dict set reached [plain_name $pin] 1
    if {[$end is_unconstrained]} {
      incr unconstrained
      puts $endpoints "[plain_name $pin] unconstrained"
      continue
    }
    set slack_ps [format %.1f [sta::time_sta_ui [$end slack]]]
    set path_pins [[$end path] pins]
    set start [launch_pin $path_pins]
    dict set starts [plain_name $start] 1
    if {$top_start && ([in_tile $start] || ![get_property $start is_register_clock])} {
      incr foreign
    }
    puts $endpoints "[plain_name $pin] $slack_ps [plain_name $start]"
    if {$worst eq "" || $slack_ps < $worst} {
      set worst $slack_ps
    }
    foreach path_pin $path_pins {
      set net [$path_pin net]
      if {$net ne "NULL"} {
        dict set reached [string map {\\ ""} [get_full_name $net]] 1
      }
    }
  }
  close $endpoints
  set missing {}
  foreach name [concat $expected $bits] {
    if {![dict exists $reached $name]} {
      lappend missing $name
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  puts "FLAT group $group check $check endpoints [llength $ends] startpoints [dict size $starts] foreign $foreign unconstrained $unconstrained worst $worst expected [llength [concat $expected $bits]] missing [llength $missing]"
  foreach name [lrange $missing 0 49] {
    puts "FLAT missing $group $check $name"
  }
  report_checks {*}$arguments -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::out/paths.rpt
  progress "timed $group $check"
}

# Find the launching clock pin or start port
# The pins run from the endpoint back through the launching clock's tree.
proc launch_pin {path_pins} {
  for {set index [expr {[llength $path_pins] - 1}]} {$index >= 0} {incr index -1} {
    set pin [lindex $path_pins $index]
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return [lindex $path_pins end]
}

# Find top registers by name
proc top_registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {![in_tile $cell] && [regexp $pattern [plain_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Collect enable paths to tile gates and SRAMs
set enable_start [top_registers $::env(FLAT_ENABLE_REGISTERS)]
set tile_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[in_tile $cell]} {
    lappend tile_gates $cell
  }
}
set enable_end [concat [get_pins -of_objects $tile_gates -filter "name == ENA"] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == ce_in"]]
puts "FLAT startpoints enable [llength $enable_start] [names $enable_start]"

# Collect the window total and seed pins
set total_pins [get_pins -filter "direction == input" u_tile*/total_data*]
set seed_pins [get_pins -filter "direction == input" u_tile*/seed_data*]

# Collect the quarter-turn reference loop
set loop_registers [top_registers $::env(FLAT_LOOP_REGISTERS)]
set loop_end [get_pins -of_objects $loop_registers -filter "direction == input && name == D"]
puts "FLAT startpoints loop [llength $loop_registers] [names $loop_registers]"

# Collect the tile pins in both directions
# Leave out the clock and scan pins. Because the functional SDC holds scan_en at 0,
# the tile flops load D and no path into a scan input is captured. Shift-mode paths
# across the boundary are not timed here.
set into_tiles {}
foreach pin [get_pins -filter "direction == input && name != clk" u_tile*/*] {
  if {![regexp {/scan_(in|en|mode)(\[\d+\])?$} [plain_name $pin]]} {
    lappend into_tiles $pin
  }
}
set out_of_tiles [get_pins -filter "direction == output" u_tile*/*]

# Time each group
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
file delete $out/paths.rpt
foreach check $checks {
  if {[llength $enable_start] && [llength $enable_end]} {
    measure enable $check [list -from $enable_start -to $enable_end] [names $enable_end]
  } else {
    puts "FLAT group enable check $check endpoints 0 startpoints 0 foreign 0 unconstrained 0 worst none expected [llength $enable_end] missing [llength $enable_end]"
  }
  measure total $check [list -through $total_pins] {} [names $total_pins] 1
  measure seed $check [list -through $seed_pins] {} [names $seed_pins] 1
  if {[llength $loop_registers]} {
    measure loop $check [list -from $loop_registers -to $loop_end] [names $loop_end]
  } else {
    puts "FLAT group loop check $check endpoints 0 startpoints 0 foreign 0 unconstrained 0 worst none expected 0 missing 0"
  }
  measure into_tiles $check [list -through $into_tiles] {}
  measure out_of_tiles $check [list -through $out_of_tiles] {}
}
progress "done"
