# cpr_top routed hold ECO

# Load the three corners. The repair ECO before this one times SS alone,
# and estimates each net whose driver it sizes from placement: on the top
# of 1f4e366 the soft_in_data[97] landing net, whose driver it had grown for
# slew, read 37 ps slower than extracted, so no hold buffer went in, and
# sign-off read -24.6 ps at SS. Only the extraction after its route shows
# that, and hold misses at FF and TT alone (sym_in_data to the feeder).
set results $::env(RESULTS_DIR)
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/6_1_fill.odb

# Read the parasitics ahead of the SDC, which picks the register that its
# port budgets count from by the clock arrivals it finds
foreach corner {slow fast typical} {
  read_spef -corner $corner $results/6_1_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/cpr_top/tile_view_margin.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set log [open $::env(REPORTS_DIR)/eco_hold.txt w]
puts $log "# Routed hold ECO of cpr_top (flow/cpr_top/eco_hold.tcl): step instance detail"

proc info_line {text} { utl::info FLW 975 "Hold ECO: $text" }
proc ps {v} { return [format %.1f [expr {$v * 1e12}]] }
proc slack_text {} {
  set text {}
  foreach corner {slow fast typical} {
    set scene [sta::find_scene $corner]
    lappend text "$corner setup [ps [sta::worst_slack_scene $scene max]] hold [ps [sta::worst_slack_scene $scene min]] ps"
  }
  return [join $text ", "]
}

# Track the cells that move or change, and their nets
set touched_insts [dict create]
set touched_nets [dict create]
proc touch_inst {inst} {
  dict set ::touched_insts [$inst getName] $inst
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] $net }
  }
}

# Open the incremental global route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
info_line "before: [slack_text]"

# ---------------------------------------------------------------- clock gate enables
# A clock gate whose enable misses setup at SS takes the SLVT flavour, whose
# setup time is shorter. The feeder's column-2 gate stands 215 um east of
# sym_in_valid's port, two repeaters away, and missed by 2.5 ps; the
# resizer found no buffering for it (RSZ-0075). A flavour keeps the cell's
# footprint and pins, so its nets keep their wires: routed again, the
# enable net came out longer and took the whole gain (-2.5 ps again).
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9a-z]+)_ASAP7_75t_(L|R)$} $master -> size vt]} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack eq "" || $slack >= 5.0} continue
  $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
  incr gates
  puts $log "gate_enable [$inst getName] $master -> ${size}_ASAP7_75t_SL, ENA setup [format %.1f $slack] ps"
}
info_line "clock gate enables: $gates gates to SLVT; [slack_text]"

# ---------------------------------------------------------------- long wire slew
# A soft-bit wire crosses a tile on M7 with no cell site between its ends,
# and where the router put the crossing away from its driver's column, the
# jog to it on M2 to M6 sits in series with the whole crossing's load. On the
# top of 1f4e366 eight such wires reached 0.34 to 0.47 ns of slew at SS
# (limit 0.32 ns) behind BUFx12f and BUFx16f drivers, with 13 to 51 um from
# the driver to the crossing. A net whose sink sees over 280 ps at SS, whose
# longest M7 segment is over 100 um and whose driver stands over 10 um from
# that segment's near end gets a BUFx16f at that end, which drives the
# crossing while the old driver drives only the jog. The threshold stays
# 40 ps under the limit, because this pass's own route moves wires too: on
# the top of 216cfe1, a wire that this step had left read 368 ps after it.

# The location of a new cell, in microns, on the row nearest the point:
# detailed placement moved a buffer asked for 0.1 or 1.5 um above the die's
# south edge, where no row lies (the rows there span 0.27 to 1.08 um), 171 um
# to the spine's edge
proc row_location {x y} {
  set block [ord::get_db_block]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [$box yMin]
    }
  }
  if {$best eq ""} { utl::error FLW 970 "Hold ECO: no row spans x = $x" }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($best) / $dbu}]]
}
proc longest_m7 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set best {}
  set best_length 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "M7" && [llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        if {$length > $best_length} {
          set best_length $length
          set best [list $length $last $point]
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer ""
    }
  }
  return $best
}
set dbu [$block getDbUnitsPerMicron]
set slow_nets [dict create]
foreach pin [get_pins *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < 280.0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} { dict set slow_nets [$net getName] $net }
}
# A tile pin on such a net without a crossing gets a BUFx12f of its own
# beside the driver, when the net has other loads: on the top of 216cfe1,
# u_tile1/raw_data[50] shared a 270 um net, wound over M2 to M6 past two
# SRAM pins, and saw 582 ps, so the tile's first input buffer took 306 ps in
# flat timing (-23.0 ps, the only into-tile miss) where its view, written
# for a sharp slew, met with 91 ps.
# Any other slow net's driver grows, a buffer to BUFx12f and an inverter to
# INVx11, as the repair ECO's slew step does before its route: on the top of
# 216cfe1, tile_reset_n's INVx6 and a BUFx2 driving two loads 90 um away
# read 327 and 321 ps after the hold pass's route
proc grow_driver {name driver} {
  global log db grown
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set new ""
  if {[regexp {^BUFx(2|3|4|4f|5|6f|8|10|12)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set new BUFx12f_ASAP7_75t_$vt
  } elseif {[regexp {^INVx(1|2|3|4|5|6|8)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set new INVx11_ASAP7_75t_$vt
  }
  if {$new eq ""} {
    puts $log "wire_slew_skip $name: no M7 crossing over 100 um, no slow tile pin beside other loads, driver [$inst getName] is $master"
    return
  }
  $inst swapMaster [$db findMaster $new]
  touch_inst $inst
  incr grown
  puts $log "wire_slew_size $name: [$inst getName] $master -> $new"
}
proc isolate_tile_pins {name net driver} {
  global log dbu split_nets isolated
  set tile_pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[[[$iterm getInst] getMaster] getName] eq "cpr_tile" && [get_property $pin slew_max] >= 300.0} {
      lappend tile_pins $pin
    } else {
      incr others
    }
  }
  if {![llength $tile_pins] || !$others} {
    grow_driver $name $driver
    return
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> vt]} { set vt R }
  lassign [[$driver getInst] getLocation] dx dy
  foreach pin $tile_pins {
    incr isolated
    set buffer_name eco_tile_pin_$isolated
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -net [get_nets $name] -load_pins [list $pin] \
      -location [row_location $dx $dy] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    set buffer NULL
    foreach iterm [$new_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || ![string match BUFx12f* [[$buffer getMaster] getName]]} {
      utl::error FLW 973 "Hold ECO: no BUFx12f drives [get_full_name $pin] after insert_buffer"
    }
    touch_inst $buffer
    lappend split_nets [get_nets [$new_net getName]]
    puts $log "wire_slew_tile_pin $name: [get_full_name $pin] on its own BUFx12f_ASAP7_75t_$vt beside the driver, $others other loads left"
  }
}
set split_nets {}
set split 0
set isolated 0
set grown 0
dict for {name net} $slow_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver eq "NULL"} {
    puts $log "wire_slew_skip $name: no driver"
    continue
  }
  set segment [longest_m7 $net]
  if {![llength $segment] || [lindex $segment 0] < 100 * $dbu} {
    isolate_tile_pins $name $net $driver
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign $segment length a b
  set da [expr {abs([lindex $a 0] - $dx) + abs([lindex $a 1] - $dy)}]
  set db_ [expr {abs([lindex $b 0] - $dx) + abs([lindex $b 1] - $dy)}]
  set near [expr {$da <= $db_ ? $a : $b}]
  set jog [expr {min($da, $db_)}]
  if {$jog < 10 * $dbu} {
    puts $log "wire_slew_skip $name: driver [format %.1f [expr {double($jog) / $dbu}]] um from the crossing"
    continue
  }
  # Leave a net alone where its crossing starts in the die's edge strip,
  # whose rows hold the port buffers. On the top of 05d0460 the split
  # buffers asked for at the south edge were legalized up to 174 um away,
  # beside the loads, and the incremental route took the new nets from those
  # at the north edge to their M7 crossing over 160 to 300 um of M2 to M6
  # (eco_wire_23 routed 494 um for 194 um between its pins, -278.7 ps at
  # SS). Growing the driver in place of the split routes the net again too:
  # soft_in_data[165]'s net then ran 630 um for 181 um between its pins
  # (-432.2 ps at SS). Untouched, such a net keeps the route of the main
  # detailed route stage.
  set die [$block getDieArea]
  lassign $near nx ny
  set edge [expr {min($ny - [$die yMin], [$die yMax] - $ny, $nx - [$die xMin], [$die xMax] - $nx)}]
  if {$edge < 2 * $dbu} {
    puts $log "wire_slew_edge $name: crossing starts [format %.2f [expr {double($edge) / $dbu}]] um from the die edge, left alone"
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> vt]} { set vt R }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  incr split
  set buffer_name eco_wire_$split
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -net [get_nets $name] -load_pins $loads \
    -location [row_location {*}$near] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  set buffer NULL
  foreach iterm [$new_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || ![string match BUFx16f* [[$buffer getMaster] getName]]} {
    utl::error FLW 974 "Hold ECO: no BUFx16f drives the loads of $name after insert_buffer"
  }
  touch_inst $buffer
  lappend split_nets [get_nets [$new_net getName]]
  puts $log "wire_slew_split $name: BUFx16f_ASAP7_75t_$vt at ([join [lmap v [row_location {*}$near] {format %.2f $v}]]), [format %.1f [expr {double($jog) / $dbu}]] um from the driver, M7 [format %.1f [expr {double($length) / $dbu}]] um"
}
info_line "long wire slew: $split of [dict size $slow_nets] nets split at their crossing, $isolated tile pins on buffers of their own, $grown drivers grown; [slack_text]"

# ---------------------------------------------------------------- hold
# Keep the resizer off the soft bits' port nets and strip wires, which cross
# a tile with no room for a cell (see global_route.tcl)
source $::env(PROJECT_DIR)/flow/cpr_top/strip_wires.tcl
set held {}
foreach port [get_ports {soft_in_data[*] soft_in_valid soft_out_data[*] soft_out_valid}] {
  set net [$block findNet [get_full_name $port]]
  if {$net ne "NULL"} { lappend held [get_nets [$net getName]] }
}
set held [concat $held [strip_wires] $split_nets]
set held_names [dict create]
foreach net $held { dict set held_names [get_full_name $net] 1 }
set_dont_touch $held
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_timing -hold -hold_margin 5 -setup_margin 15 -max_buffer_percent 2 -verbose
info_line "resizer: [slack_text]"

# Mend what the resizer left (RSZ-0064) with a delay cell at the endpoint,
# the smallest that meets hold at every corner with 15 ps of setup left.
# On the top of 1f4e366 it left sym_in_data[406] to the feeder at -11.7 ps
# at FF with 200 ps of setup to spare.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set found {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 2.0] {
  lappend found [get_full_name [get_property $path_end endpoint]]
}
set mended 0
foreach name $found {
  set pin [get_pins $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[dict exists $held_names [$net getName]]} {
    puts $log "hold_skip $name: held net [$net getName]"
    continue
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  incr mended
  set buffer_name eco_hold_$mended
  insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets [$net getName]] -load_pins [list $pin] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  # the new cell drives the endpoint now, whatever its name became
  set buffer NULL
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || ![string match HB* [[$buffer getMaster] getName]]} {
    utl::error FLW 976 "Hold ECO: no delay cell drives $name after insert_buffer"
  }
  set chosen [lindex $delay_cells 0]
  foreach cell $delay_cells {
    $buffer swapMaster [$db findMaster $cell]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < 15.0} {
      $buffer swapMaster [$db findMaster $chosen]
      break
    }
    set chosen $cell
    if {$hold >= 2.0} break
  }
  puts $log "hold_end $name [$buffer getName] $chosen, hold [format %.1f [get_property $pin slack_min]] setup [format %.1f [get_property $pin slack_max]] ps"
}
unset_dont_touch $held
set added 0
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    touch_inst $inst
    puts $log "hold_add $name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr sized
    touch_inst $inst
    puts $log "hold_size $name [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
info_line "hold: $added cells added ($mended at endpoints), $sized sized; [slack_text]"

set eco_name "Hold ECO"
set eco_result 6_1_eco_hold.odb
source $::env(PROJECT_DIR)/flow/cpr_top/eco_route.tcl
