# Scan flop swap

# Swap by odb because scan_replace crashes on asap7. SDFHx1 has the pins of
# DFFHQN plus SI and SE, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
if {$scan_master eq "NULL"} {
  utl::error FLW 901 "SDFHx1_ASAP7_75t_L is not loaded"
}

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 902 "[$block getName] has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Rebuild every DFFHQN as SDFHx1
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}.scan_swap"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Report what is left
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain
  }
}
utl::info FLW 903 "Scan swap: $swapped flops to SDFHx1, $plain non-scan registers left"
if {$plain > 0} {
  utl::error FLW 904 "$plain registers have no scan twin"
}
