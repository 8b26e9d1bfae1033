# Flow checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar failures failures
  utl::warn FLW 981 "Check failed: $message"
  incr failures
}

# Read the SDC afresh and find constraints that match nothing
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
set unmatched [regexp -all -line {not found|matched no|no .* matched} $sdc_log]
utl::info FLW 982 "SDC: $unmatched constraints match nothing"
if {$unmatched > 0} {
  puts $sdc_log
  fail "$unmatched constraints in $::env(FLOW_SDC) match nothing"
}

# Find unconstrained endpoints, unclocked registers and ports without delays
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops}
set problems [regexp -all -line {^Warning: There (is|are) [0-9]+} $setup_log]
utl::info FLW 983 "Constraints: [expr {$problems ? $problems : "no"}] check_setup warnings"
if {$problems > 0} {
  puts $setup_log
  fail "check_setup reports $problems kinds of problem"
}

# Check that every macro is fixed, inside the die and clear of the others
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] leaves the die"
  }
  foreach other $macros {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      fail "macros [$inst getName] and $name overlap"
    }
  }
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
utl::info FLW 984 "Macros: [llength $macros] checked"

# Check that every supply pin is on its net and that each grid is whole
# The grid is checked without the cells, whose pins the connectivity check
# reports as open even where they sit on the rails.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net: $message"
  }
}
utl::info FLW 985 "Supplies: $open_pins open supply pins, VDD and VSS grids checked"

if {$failures > 0} {
  utl::error FLW 986 "$failures flow checks failed"
}
utl::info FLW 987 "Flow checks passed"
