# cpr_top placement

source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl

# Move each pass-through flop into its spine strip, straight below its
# soft_in pin or above its soft_out pin; legalization then packs them into the
# rows there. Over the tiles the top has only vertical M7, so a flop that
# global placement left at another x would need a jog in the spine.
# Stage 1 goes beside the north tiles and stage 2 beside the south tiles.
set block [ord::get_db_block]
set rows_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set rows_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set sram_bottom $rows_top
set sram_top $rows_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set north_y [expr {($rows_top + $sram_top) / 2}]
set south_y [expr {($rows_bottom + $sram_bottom) / 2}]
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
  return [[lindex $loads 0] getInst]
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
           && [pass_single_load [[$cell findITerm Y] getNet]] ne "NULL"} {
      set y [expr {$y + $step}]
      $cell setLocation $x $y
      incr followers
      set net [[$cell findITerm A] getNet]
    }
  }
}
utl::info FLW 963 "Pass-through: moved $followers inverters and buffers with their flops"

# Put the core control at the spine centre, where the architecture has en:
# the en and core reset registers, the OR that drives a tree to all eight
# tile pins and every clock gate, and the gates beside them (the reset
# synchronizer stays where placement puts it). In the north strip between
# the SRAM row and the north tiles' pins the register tree's upper branches
# run. Global placement had drawn them beside the feeder, 34 to 37 um from
# the west edge and 260 um from the east tiles.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {round(($rows_top + $sram_top) / 2)}]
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
    set y [expr {min(max([$box yMin], $rows_bottom + $dbu), $rows_top - $dbu)}]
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
  }
}
global_connect
