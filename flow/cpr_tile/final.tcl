# cpr_tile final report

# Swap the SLVT cells with the most setup slack to their LVT twins until
# SLVT is at most 30% of the cells, because timing repair reaches for SLVT
# and left 33.7% against the limit of 32%. A twin has the same footprint and
# pins, so the routing stays as it is. Slack comes from placement estimates,
# so only cells with 80 ps or more of slack are swapped.
set limit_share 0.30
set slack_floor 80
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-2]L]
  if {$twin eq "NULL"} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  lappend candidates [list $slack [$inst getName] [$twin getName]]
}
set slvt [llength $candidates]
utl::info FLW 981 "Vt mix: $slvt SLVT of $cells cells before the swap"

# Swap from the largest slack down
set excess [expr {$slvt - int($limit_share * $cells)}]
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$swapped >= $excess} {
    break
  }
  lassign $candidate slack inst_name twin_name
  if {$slack < $slack_floor} {
    break
  }
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin_name] 0]
  incr swapped
}
utl::info FLW 982 "Vt mix: swapped $swapped to LVT, [expr {$slvt - $swapped}] SLVT of $cells cells left"
report_worst_slack -max
