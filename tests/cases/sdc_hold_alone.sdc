# Bad case for check_sdc.py: the macros' clock pins get a hold uncertainty
# alone, so their setup would be timed with none. The check must fail here.
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set macro_clock_pins [get_pins u_macro*/clk]
set_clock_uncertainty -hold [expr {8 + 50}] $macro_clock_pins
