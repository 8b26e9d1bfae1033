# cpr_top strip wires

# Find the long wires between the soft-bit port buffers in the edge strips
# and the spine: the output net of each soft_in buffer and the input net of
# each soft_out buffer
proc strip_wires {} {
  set block [ord::get_db_block]
  set wires {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match soft_* $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
      set net [[$buffer findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend wires [get_nets [$net getName]]
      }
    }
  }
  return $wires
}
