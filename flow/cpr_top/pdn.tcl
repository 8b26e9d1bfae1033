# cpr_top power grid

source $::env(PROJECT_DIR)/flow/cpr_top/setup.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine, mesh on M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $power_straps $layer] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts at 78 nm, because pdngen's default breaks the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Space the M8 to M9 cuts at 114 nm, because pdngen's default breaks the V8 rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the top's M7 straps land on the tile's M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cpr_tile -halo {0 0 0 0}
# Space the M6 to M7 cuts at 78 nm, as in the spine.
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps onto the M4 rails. The halo stands only beside the pin
# edges: with a 2 um halo above and below, the rows there lost their core
# straps over the whole 304 um SRAM row, and the first whole sign-off run read
# 17% of drop on VDD and 26% on VSS at (180.5, 251.1), 1.5 um above the row.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 0 2 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
