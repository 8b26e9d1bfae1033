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
set lef_path $::env(VIEWS_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# Free rectangles of the die outside the openings, in horizontal bands that
# are merged upwards while their gaps stay the same
proc obstruction_rects {die openings} {
  set cuts [list [$die yMin] [$die yMax]]
  foreach opening $openings {
    lappend cuts [lindex $opening 1] [lindex $opening 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set openings [lsort -integer -index 1 $openings]
  set next 0
  set active {}
  set growing {}
  set rects {}
  foreach bottom [lrange $cuts 0 end-1] {
    while {$next < [llength $openings] && [lindex $openings $next 1] <= $bottom} {
      lappend active [lindex $openings $next]
      incr next
    }
    set still {}
    foreach opening $active {
      if {[lindex $opening 3] > $bottom} {
        lappend still $opening
      }
    }
    set active $still
    set free {}
    set x [$die xMin]
    foreach opening [lsort -integer -index 0 $active] {
      lassign $opening x1 y1 x2 y2
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend free [list $x [$die xMax]]
    }
    dict for {span start} $growing {
      if {$span ni $free} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom]
        dict unset growing $span
      }
    }
    foreach span $free {
      if {![dict exists $growing $span]} {
        dict set growing $span $bottom
      }
    }
  }
  dict for {span start} $growing {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
  }
  return $rects
}

# Open each signal pin on its own layer
# The opening keeps two tracks of clearance beside the pin and beyond its
# inner end, which covers the wide-shape spacing against the obstruction
# (0.072 um on M5). Clipped to the die, it reaches the edge that the pin
# touches, so the top's router comes in along the pin's layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set openings {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [expr {2 * [$layer getPitch]}]
      dict lappend openings [$layer getName] [list \
        [expr {max([$die xMin], [$box xMin] - $clearance)}] [expr {max([$die yMin], [$box yMin] - $clearance)}] \
        [expr {min([$die xMax], [$box xMax] + $clearance)}] [expr {min([$die yMax], [$box yMax] + $clearance)}]]
    }
  }
}

# Obstruct the whole outline on every routing layer of the block
# The stock abstract obstructs only the extent of the core's cells, and the
# top's router ran a wire into the band between it and the die edge, where it
# shorted to the tile's rails.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set obstructed {}
set obstruction_text {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  lappend obstructed $name
  set rects [obstruction_rects $die [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]]
  append obstruction_text "    LAYER $name ;\n"
  foreach rect $rects {
    append obstruction_text "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
  }
  utl::info FLW 933 "Views: $name obstructed by [llength $rects] rectangles around [llength [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]] pin openings"
}

# Replace the stock obstructions of those layers in the LEF
set file [open $lef_path]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $line eq "  END"} {
    lappend kept {*}[split [string trimright $obstruction_text \n] \n]
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
    set skipping [expr {$name in $obstructed}]
  } elseif {$line eq "END $design" && "  OBS" ni $kept} {
    lappend kept "  OBS" {*}[split [string trimright $obstruction_text \n] \n] "  END"
  }
  if {!$skipping || !$in_obstruction} {
    lappend kept $line
  }
}
set file [open $lef_path w]
puts -nonewline $file [join $kept \n]
close $file
utl::info FLW 932 "Views: wrote ${design}_$corner.lib and $design.lef"
