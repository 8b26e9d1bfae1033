# cpr_top placement

source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl

# Move each pass-through flop into its spine strip, straight below its
# soft_in pin or above its soft_out pin; legalization then packs them into the
# rows there. Over the tiles the top has only vertical M7, so a flop that
# global placement left at another x would need a jog in the spine.
# Stage 1 goes beside the north tiles and stage 2 beside the south tiles.
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set sram_bottom [$die yMax]
set sram_top [$die yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
      set sram_top [expr {max($sram_top, [$box yMax])}]
    }
    cpr_tile {
      if {[$box yMin] > [$die yMax] / 2} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
      } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      }
    }
  }
}
set north_y [expr {($spine_top + $sram_top) / 2}]
set south_y [expr {($spine_bottom + $sram_bottom) / 2}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_pass_through/north_data\\?\[(\d+)\\?\]} $name -> bit]} {
    set y $north_y
    set pin [$block findBTerm "soft_in_data\[$bit\]"]
  } elseif {[regexp {^u_pass_through/soft_out_data\\?\[(\d+)\\?\]} $name -> bit]} {
    set y $south_y
    set pin [$block findBTerm "soft_out_data\[$bit\]"]
  } else {
    continue
  }
  set x [[$pin getBBox] xMin]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 958 "Pass-through: moved $moved flops into the spine strips, each in line with its pin"
if {$moved != 1152} {
  utl::error FLW 959 "Pass-through: expected 1152 flops, found $moved"
}

# Move with each flop the inverters and buffers between it and its pin: for
# stage 2 those that its QN drives on the way to soft_out, for stage 1 those
# that drive its D from soft_in. Global placement had left them where it
# drew the flops: in the run of 3c05aee the output inverter of
# soft_out_data[204] stood 64 um north of its flop, whose QN then drove
# 31 fF at 410 ps of slew (-200 ps of output setup at global route).
proc pass_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return "NULL"
  }
  set load [[lindex $loads 0] getInst]
  # Leave the port buffer to the edge strip
  set output [$load findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
    return "NULL"
  }
  return $load
}
proc pass_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set followers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[regexp {^u_pass_through/soft_out_data\\?\[\d+\\?\]} $name]} {
    # Stage 2: from QN toward the soft_out pin, which lies south
    set net [[$inst findITerm QN] getNet]
    set step -270
    while {[set cell [pass_single_load $net]] ne "NULL"
           && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      set y [expr {$y + $step}]
      $cell setLocation $x $y
      incr followers
      set net [[$cell findITerm Y] getNet]
    }
  } elseif {[regexp {^u_pass_through/north_data\\?\[\d+\\?\]} $name]} {
    # Stage 1: from D back toward the soft_in pin, which lies north
    set net [[$inst findITerm D] getNet]
    set step 270
    while {[set cell [pass_driver $net]] ne "NULL"
           && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]
           && [pass_single_load [[$cell findITerm Y] getNet]] ne "NULL"
           && [llength [[[$cell findITerm A] getNet] getBTerms]] == 0} {
      set y [expr {$y + $step}]
      $cell setLocation $x $y
      incr followers
      set net [[$cell findITerm A] getNet]
    }
  }
}
utl::info FLW 963 "Pass-through: moved $followers inverters and buffers with their flops"

# Move every port buffer of the north and south edges into its edge strip,
# straight below or above its pin. The soft-bit buffers then drive the
# 170 um of M7 over a tile, which the port's own driver could not: in the
# run of 343f65c that wire took 282 ps of the soft_in budget and left the
# far end at up to 0.9 ns of slew.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    return "NULL"
  }
  return [lindex $cells 0]
}
set strip_height [expr {round($edge_margin * [$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= [$die yMin] + $strip_height || [$box yMin] >= [$die yMax] - $strip_height} {
    odb::dbBlockage_destroy $blockage
  }
}
set strip_moved 0
set strip_left {}
set strip_buffers [dict create]
set input_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set y [expr {[$die yMin] + $strip_height / 3}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [expr {[$die yMax] - $strip_height / 3}]
  } else {
    continue
  }
  if {[$bterm getSigType] eq "CLOCK" || [set buffer [port_buffer $bterm]] eq "NULL"} {
    lappend strip_left [$bterm getName]
    continue
  }
  $buffer setLocation [$box xMin] $y
  dict set strip_buffers [$buffer getName] 1
  incr strip_moved
  # Size each input buffer for its 170 um of M7
  if {[$bterm getIoType] eq "INPUT"} {
    $buffer swapMaster $input_buffer
  }
}
utl::info FLW 965 "Edge strips: moved $strip_moved port buffers below or above their pins, [llength $strip_left] ports without one ([lrange $strip_left 0 9])"

# End each soft_in wire on a buffer beside its stage-1 flop, so that the
# hold repair, which must keep off the 170 um wire, has a short net to work
# on. The tree's hold repair in the run top_e put an HB4xp67 at the strip
# end of soft_in_data[152]'s wire (1.2 ns of slew, -595 ps of setup).
set landing_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set landed 0
foreach bterm [$block getBTerms] {
  if {![string match soft_in* [$bterm getName]] || [set buffer [port_buffer $bterm]] eq "NULL"} {
    continue
  }
  set wire [[$buffer findITerm Y] getNet]
  foreach iterm [$wire getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set flop [$iterm getInst]
    set landing [odb::dbInst_create $block $landing_master "soft_landing_[incr landed]"]
    set net [odb::dbNet_create $block "soft_landing_net_$landed"]
    $iterm disconnect
    $iterm connect $net
    [$landing findITerm A] connect $wire
    [$landing findITerm Y] connect $net
    lassign [$flop getLocation] x y
    $landing setLocation $x $y
    $landing setPlacementStatus PLACED
  }
}
utl::info FLW 970 "Edge strips: $landed soft_in wires end on a buffer beside their flop"

# Move every other cell that global placement left outside the spine to the
# middle of the spine strip at its x, so that the edge strips hold the port
# buffers alone. Global placement had left about 100 cells of the register
# file over u_tile7's south edge, drawn by the APB pins, and legalization
# then put them in the south strip, where the slip snapshot's clock came
# 350 ps late (top_g: -180.9 ps of hold at global route).
# The register file's logic had followed the APB pins into the south strip
# and crowded it, and legalization then pushed port buffers 170 um away.
set evicted 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [dict exists $strip_buffers [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $spine_bottom} {
    $inst setLocation $x [expr {($spine_bottom + $sram_bottom) / 2}]
    incr evicted
  } elseif {$y > $spine_top} {
    $inst setLocation $x [expr {($spine_top + $sram_top) / 2}]
    incr evicted
  }
}
utl::info FLW 966 "Edge strips: moved $evicted other cells into the spine"


# Put the core control at the spine centre, where the architecture has en:
# the en and core reset registers, the OR that drives a tree to all eight
# tile pins and every clock gate, and the gates beside them (the reset
# synchronizer stays where placement puts it). In the north strip between
# the SRAM row and the north tiles' pins the register tree's upper branches
# run. Global placement had drawn them beside the feeder, 34 to 37 um from
# the west edge and 260 um from the east tiles.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {round(($spine_top + $sram_top) / 2)}]
set offset 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_core_control/* $name] || [string match u_core_control/u_reset_sync/* $name]} {
    continue
  }
  $inst setLocation [expr {$centre_x + $offset}] $centre_y
  utl::info FLW 961 "Placement: $name at [format {%.2f %.2f} [expr {($centre_x + $offset) / 1000.0}] [expr {$centre_y / 1000.0}]] um"
  incr offset 540
}
foreach name {u_core_control/core_reset$_DFF_P_ u_core_control/en$_DFF_P_} {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 960 "Placement: no register $name"
  }
}

source $::env(PROJECT_DIR)/flow/lib/scan_stitch.tcl

# Buffer each stitched scan port that meets logic directly. The chains are
# stitched after the flow's port buffering, so a port whose chain starts or
# ends on a flop near it kept no buffer: scan_in[18], the APB chain's input,
# met its first flop's SI pin directly in the routed top (881e957). The
# buffer goes in by odb, since the resizer's insert_buffer stops on the
# parasitics that timing-driven placement leaves behind (EST-0104).
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach chain $scan_chains {
  foreach port [lrange $chain 0 1] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set direct 1
      }
    }
    if {!$direct} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$die xMin] + 2 * $dbu), [$die xMax] - 2 * $dbu)}]
    set y [expr {min(max([$box yMin], [$die yMin] + $dbu), [$die yMax] - $dbu)}]
    set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_[string map {[ _ ] {}} $port]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # The port keeps a net of its own name, which the netlist writer takes
    # for the port; the logic side gets a new name
    $net rename "scan_port_[string map {[ _ ] {}} $port]"
    set port_net [odb::dbNet_create $block $port]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    utl::info FLW 962 "Scan: buffered $port at [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um"
    if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
      dict set strip_buffers [$buffer getName] 1
    }
  }
}
global_connect

# Legalize and fix the port buffers where they stand, because the
# resizer's wire repair had moved the output buffer of apb_prdata[3] from
# its strip to the spine, 172 um from its pin. An exclusive region over the
# strips, and a hard blockage, both failed the legalization (cells west of
# the die, and every strip cell inside the blockage).
# The port buffers are legalized first, with every other cell held where
# it stands, then fixed.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $strip_buffers [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set strays {}
foreach name [dict keys $strip_buffers] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {$y >= [$die yMin] + $strip_height && $y <= [$die yMax] - $strip_height} {
    lappend strays $name
  }
  $inst setPlacementStatus FIRM
}
if {[llength $strays] > 0} {
  utl::error FLW 969 "Edge strips: [llength $strays] port buffers legalized outside their strip ([lrange $strays 0 4])"
}
detailed_placement
set strays {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {![[$inst getMaster] isBlock] && ![dict exists $strip_buffers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && ($y < [$die yMin] + $strip_height || $y > [$die yMax] - $strip_height)} {
    lappend strays "[$inst getName] [[$inst getMaster] getName] [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
  }
}
utl::info FLW 967 "Edge strips: [dict size $strip_buffers] port buffers fixed, [llength $strays] other cells left in them"

# Line up the buffer at the spine end of each soft_in wire with its port
# buffer, then fix it, so that the wire runs straight down its M7 track.
# Legalization had left the two ends up to 0.7 um apart, and the global
# route put the jog at the tiles' north edge, where no horizontal track is
# free (top_g: 130 of its 226 overflow). The pins are matched, not the cell
# origins: matched origins left the input pin 0.32 um west of the port
# buffer's output, in the next routing cell for half of the wires, and with
# the tiles obstructed to M6 the jogs overflowed 2,509 times on M6 over the
# north tiles. A buffer whose row has no room goes to the nearest row that
# has.
set aligned {}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "PLACED"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [$box xMin] [$box xMax]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {![string match soft_in* [$bterm getName]] || [set buffer [port_buffer $bterm]] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set input [lindex $loads 0]
  set load [$input getInst]
  lassign [$load getLocation] x_load y_load
  set output_box [[$buffer findITerm Y] getBBox]
  set input_box [$input getBBox]
  set input_offset [expr {([$input_box xMin] + [$input_box xMax]) / 2 - $x_load}]
  set x [expr {round((([$output_box xMin] + [$output_box xMax]) / 2 - $input_offset) / double($site)) * $site}]
  set width [[$load getMaster] getWidth]

  # Take the nearest row with room, keeping two sites from any fixed cell
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set y [expr {$y_load + $step * $row_height}]
    set orient ""
    foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
      lassign $span row_left row_right row_orient
      if {$x >= $row_left && $x + $width <= $row_right} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      continue
    }
    set free 1
    foreach {left right} [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
      if {$x - 2 * $site < $right && $x + $width + 2 * $site > $left} {
        set free 0
      }
    }
    if {$free} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    continue
  }
  dict lappend taken $y $x [expr {$x + $width}]
  $load setOrient $orient
  $load setLocation $x $y
  $load setPlacementStatus FIRM
  lappend aligned $load
}
detailed_placement
utl::info FLW 971 "Edge strips: [llength $aligned] soft_in wires end on a buffer lined up with their port buffer"
foreach stray [lrange $strays 0 19] {
  utl::warn FLW 968 "Edge strips: $stray"
}
