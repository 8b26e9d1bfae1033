# cpr_top macro clocks

# Hang each SRAM clock pin on the nearest leaf of the ungated
# register tree, a buffer that clk reaches through buffers alone
set block [ord::get_db_block]

proc ungated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst $output]
      break
    }
  }
}
utl::info FLW 973 "Clock: [llength $leaves] ungated leaf buffers"

set source [open $::env(RESULTS_DIR)/macro_clocks.txt]
foreach line [split [string trim [read $source]] \n] {
  set inst [$block findInst [lindex $line 0]]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 1]
    }
  }
  [$inst findITerm clk] connect $best
  utl::info FLW 974 "Clock: [$inst getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
close $source

# Clock the core reset register from the net of the nearest tile clock pin,
# so that it sees the edge with the tiles' root clock gates that its OR with
# en enables
set register [$block findInst {u_core_control/core_reset$_DFF_P_}]
lassign [[$register findITerm CLK] getAvgXY] found x y
set best ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cpr_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $pin
  }
}
[$register findITerm CLK] connect [$best getNet]
utl::info FLW 977 "Clock: core reset register on [[$best getNet] getName], the net of [[$best getInst] getName]/clk, [format %.1f [expr {$best_distance / 1000.0}]] um away"

# Allow the hold delay cells for repair, because the SRAM inputs and the
# boundary paths need thousands of plain buffers otherwise.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

source $::env(PROJECT_DIR)/flow/lib/post_cts.tcl
