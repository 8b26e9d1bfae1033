# cpr_top routed repair ECO

# Load SS alone, as sign-off times each corner on its own. Read the
# parasitics ahead of the SDC, which picks the register that its port
# budgets count from by the clock arrivals it finds. Read before them, it
# picked another register, and the ECO saw far less hold miss than sign-off.
set results $::env(RESULTS_DIR)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_1_fill.odb
read_spef $results/6_1_eco.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/cpr_top/tile_view_margin.tcl
# Estimate new and changed nets as the flow's stages do
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS_DIR)/eco_repair.txt w]
puts $log "# Routed repair ECO of cpr_top (flow/cpr_top/eco_repair.tcl): step instance detail"

proc info_line {text} { utl::info FLW 970 "Repair ECO: $text" }
proc um {v} { return [format %.2f [expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}]] }
proc ps {v} { return [format %.1f [expr {$v * 1e12}]] }
proc slack_text {} {
  return "setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps"
}
proc driver_of {net} {
  foreach it [$net getITerms] {
    if {[$it getIoType] eq "OUTPUT"} { return $it }
  }
  return NULL
}
# in ps, the SDC's time unit
proc worst_slew {pin} {
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

# Cells that this ECO places or sizes, and nets whose pins it changes. A
# cell at a fixed place (the port buffers) is freed for the legalizer.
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

# Take the fillers out and open the incremental global route, which then
# follows every change below
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
info_line "before: [slack_text]"

# ---------------------------------------------------------------- clock slew
# A leaf clock buffer whose sinks see over 55 ps of slew at SS and whose
# sinks' median lies more than 10 um away moves to that median, so that its
# strong parent drives the long wire. A clock pin's slew comes from its
# wire, nearly the same at SS and TT: on the top of 1f4e366,
# u_dl2_east_read/read_data[5] read 64.8 ps at SS and 63.0 ps at TT,
# against sign-off's 60 ps at TT, 60 um from a leaf that a threshold of
# 66 ps at SS had left in place. The en and core reset registers' clock
# buffer keeps its place, which the clock leaves stage chose for the enable
# path.
set far_leaves [dict create]
foreach inst [$block getInsts] {
  set it [$inst findITerm CLK]
  if {$it eq "NULL" || [$it getNet] eq "NULL"} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq "" || [worst_slew $pin] < 55.0} continue
  dict set far_leaves [[$it getNet] getName] [$it getNet]
}
set moved 0
dict for {name net} $far_leaves {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts $log "clock_slew_skip $name: driver is not a buffer"
    continue
  }
  set driver [$driver getInst]
  if {[string match en_clock_* [$driver getName]]} {
    puts $log "clock_slew_skip $name: the en register's clock buffer"
    continue
  }
  set xs {}; set ys {}
  foreach it [$net getITerms] {
    if {[$it getIoType] eq "OUTPUT"} continue
    lassign [[$it getInst] getLocation] x y
    lappend xs $x; lappend ys $y
  }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set mx [lindex $xs [expr {[llength $xs] / 2}]]
  set my [lindex $ys [expr {[llength $ys] / 2}]]
  lassign [$driver getLocation] dx dy
  set distance [expr {abs($mx - $dx) + abs($my - $dy)}]
  if {$distance < 10 * $dbu} {
    puts $log "clock_slew_skip $name: driver [um $distance] um from its sinks' median"
    continue
  }
  $driver setLocation $mx $my
  $driver setPlacementStatus PLACED
  touch_inst $driver
  incr moved
  puts $log "clock_slew_move [$driver getName] ([um $dx] [um $dy]) -> ([um $mx] [um $my]), [llength $xs] sinks"
}
info_line "clock slew: $moved of [dict size $far_leaves] leaf drivers moved to their sinks"

# ---------------------------------------------------------------- signal slew
# The buffer driving each net with a pin over 300 ps of slew at SS (sign-off
# allows 320) grows to BUFx12f, or to BUFx16f if it is that size already.
# These nets are long wires, whose delay the driver's size sets. On 8772182
# the worst pin (0.55 ns) was the far end of a strip wire driven by a BUFx3
# at 63 fF, and the soft_in wires' landing buffers saw up to 0.47 ns behind
# BUFx6f.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set slew_nets [dict create]
foreach pin [get_pins -hierarchical */A] {
  if {[sta::is_clock $pin] || [worst_slew $pin] < 300.0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} { dict set slew_nets [$net getName] $net }
}
set upsized 0
dict for {name net} $slew_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    puts $log "signal_slew_skip $name: driver [$inst getName] is $master"
    continue
  }
  set i [lsearch $sizes $size]
  if {$i < 0 || $size eq "BUFx16f"} {
    puts $log "signal_slew_skip $name: driver [$inst getName] is $master"
    continue
  }
  set new [expr {$i < [lsearch $sizes BUFx12f] ? "BUFx12f" : "BUFx16f"}]_ASAP7_75t_$vt
  $inst swapMaster [$db findMaster $new]
  touch_inst $inst
  incr upsized
  puts $log "signal_slew_size [$inst getName] $master -> $new on $name"
}
info_line "signal slew: $upsized drivers sized up on [dict size $slew_nets] nets"

# ---------------------------------------------------------------- into the tiles
# Paths into the tiles end on a pin whose timing view holds only the tile's
# input buffer, and flat timing across the hierarchy read them up to 49.7 ps
# short at SS on 8772182 (feeder_data[298] to u_tile4/raw_symbols[42],
# through a BUFx3 at 54 fF; en to u_tile3's root clock gates, through a
# BUFx4f at 41 fF and the en register's BUFx2 clock buffer). A buffer below
# BUFx6f that drives a net into a tile pin with over 30 fF of load grows to
# BUFx12f, and so does one whose tile pin sees over 120 ps of slew at SS,
# since the tile view's setup value holds for a sharp slew only (see
# tile_view_margin.tcl); the en register's clock buffer grows to BUFx6f.
set into 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cpr_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched_nets [$net getName]]} continue
    set tile_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$tile_pin eq "" || [sta::is_clock $tile_pin]} continue
    set tile_slew [worst_slew $tile_pin]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} [[$cell getMaster] getName] -> size vt]} {
      if {$tile_slew > 120.0} {
        puts $log "tile_input_skip [get_full_name $tile_pin]: [format %.1f $tile_slew] ps from [$cell getName], [[$cell getMaster] getName]"
      }
      continue
    }
    # sizes from BUFx6f up, and those off the list (BUFx24), stay
    set i [lsearch $sizes $size]
    if {$i < 0 || $i >= [lsearch $sizes BUFx6f]} continue
    set pin [get_pins -quiet "[$cell getName]/Y"]
    if {$pin eq "" || [sta::is_clock $pin]} continue
    set load [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]
    if {$load < 30.0 && $tile_slew <= 120.0} continue
    set master [[$cell getMaster] getName]
    $cell swapMaster [$db findMaster BUFx12f_ASAP7_75t_$vt]
    touch_inst $cell
    incr into
    puts $log "tile_input_size [$cell getName] $master -> BUFx12f_ASAP7_75t_$vt on [$net getName], [format %.1f $load] fF, [format %.1f $tile_slew] ps at [get_full_name $tile_pin]"
  }
}
set en_clock [$block findInst en_clock_buffer_0]
if {$en_clock ne "NULL" && [regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} [[$en_clock getMaster] getName] -> vt]} {
  set master [[$en_clock getMaster] getName]
  $en_clock swapMaster [$db findMaster BUFx6f_ASAP7_75t_$vt]
  touch_inst $en_clock
  incr into
  puts $log "tile_input_size en_clock_buffer_0 $master -> BUFx6f_ASAP7_75t_$vt"
}
info_line "into the tiles: $into buffers sized up"

# ---------------------------------------------------------------- timing
# Keep the resizer off the soft bits' port nets and strip wires, which cross
# a tile with no room for a cell (see global_route.tcl)
source $::env(PROJECT_DIR)/flow/cpr_top/strip_wires.tcl
set held {}
foreach port [get_ports {soft_in_data[*] soft_in_valid soft_out_data[*] soft_out_valid}] {
  set net [$block findNet [get_full_name $port]]
  if {$net ne "NULL"} { lappend held [get_nets [$net getName]] }
}
set held [concat $held [strip_wires]]
# and off the en and core reset registers' output nets, which the clock
# leaves stage balanced and on which the resizer stopped, with the tile view
# margin, on a global route that reached one of their pins (RSZ-0074)
foreach name {u_core_control/en$_DFF_P_ u_core_control/core_reset$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 971 "Repair ECO: no register $name" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend held [get_nets [[$iterm getNet] getName]] }
  }
}
set_dont_touch $held
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
# Buffer removal stops the resizer here (signal 11 in UnbufferMove)
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_passes 4 -verbose
# Hold at SS with a 12 ps margin, since sign-off also times TT and FF one
# corner a session: on 8772182 the north stage missed by 33.4, 26.0 and
# 22.4 ps at SS, TT and FF, so delay added at SS covers the others with a
# few picoseconds to spare
repair_timing -hold -hold_margin 12 -setup_margin 15 -max_buffer_percent 5 -verbose
unset_dont_touch $held
set added 0; set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    touch_inst $inst
    puts $log "timing_add $name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr sized
    touch_inst $inst
    puts $log "timing_size $name [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
info_line "timing: $added cells added, $sized sized; [slack_text]"

set eco_name "Repair ECO"
set eco_result 6_1_eco_repair.odb
source $::env(PROJECT_DIR)/flow/cpr_top/eco_route.tcl
