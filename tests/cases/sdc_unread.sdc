# Bad case for check_sdc.py: an option that the check does not know, so it
# cannot tell which checks the command sets. The check must fail here.
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -hold_only 58 [get_pins u_macro*/clk]
