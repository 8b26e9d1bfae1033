# A clock uncertainty set on a pin takes the place of its clock's for both
# checks. Two flops at TT: the clock has 28 ps of setup and 8 ps of hold
# uncertainty, the capturing flop's clock pin 58 ps of hold uncertainty alone,
# which leaves its setup with none; giving the pin 28 ps of setup uncertainty
# as well takes the setup slack down by 28 ps.
# Run: sta -no_splash -exit tests/cases/uncertainty_override.tcl (from the project's root)
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog tests/cases/uncertainty_override.v
link_design uncertainty_override
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -hold 58 [get_pins r2/CLK]
set hold_alone [get_property [lindex [find_timing_paths -to r2/D -path_delay max] 0] slack]
set_clock_uncertainty -setup 28 [get_pins r2/CLK]
set both [get_property [lindex [find_timing_paths -to r2/D -path_delay max] 0] slack]
puts [format "setup slack at r2/D: %.1f ps with the pin's hold uncertainty alone, %.1f ps with both" $hold_alone $both]
if {abs(($hold_alone - $both) - 28.0) > 0.05} {
  puts "uncertainty_override: FAIL the pin's setup uncertainty moved the slack by [expr {$hold_alone - $both}] ps, not 28"
  exit 1
}
puts "uncertainty_override: the pin's hold uncertainty alone left setup without uncertainty"
