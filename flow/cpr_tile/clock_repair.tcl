# cpr_tile repair after the clock tree

# Restore the wire estimates that clock.tcl changed for the tree step
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Buffer each scan output that the chain stitching left on a flop's output
# Stitching connects the port straight to the last flop of its chain, and
# that flop's output also feeds logic, so the port had a buffer only where
# repair happened to add one.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set loads 0
  set driver_master ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver_master [[$iterm getInst] getMaster]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver_master ne "" && [string match BUF* [$driver_master getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_output_buffer$index]
  set port_net [odb::dbNet_create $block scan_output$index]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 955 "Scan output [$port getName]: buffered from [$net getName]"
  incr index
}
global_connect

source $::env(PROJECT_DIR)/flow/lib/post_cts.tcl
