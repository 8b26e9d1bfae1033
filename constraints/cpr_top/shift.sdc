# cpr_top scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SRAM hold margin
# Give every SRAM input 50 ps of hold margin over the core's 8 ps, because the
# SRAM has only a typical view. The uncertainty sits on the macros' clock pins,
# so it counts at their inputs alone. A pin's uncertainty takes the place of
# its clock's, so the pins carry the core's setup uncertainty too.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "name == clk"]
set_clock_uncertainty -setup 28 $sram_clock_pins
set_clock_uncertainty -hold [expr {8 + 50}] $sram_clock_pins

# APB clock
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# Derate the SRAM twice as much, because it has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Scan shift
# Hold scan_en high so that every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Leave scan_mode free, and time it as data at the clock gates. Held at 1, it
# turns on the gates' conditional fall arc, and the timer then drops their
# default arc and with it every rising edge behind the gates.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Crossings between clk and apb_pclk
# The settings and the slip count cross by request and acknowledge, which
# qualify the held data, so bound each crossing by the core period for skew
# and leave hold out.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_pclk] -to [get_clocks clk]
# Leave hold out of the crossings bounded above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Leave hold out of the crossings bounded above.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Resets
# Each reset enters its own synchronizer, so bound it by its clock's period and leave hold out.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Leave hold out of the rst_n bound above.
set_false_path -hold -from [get_ports rst_n]
# Bound apb_presetn the same way in its own domain.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
# Leave hold out of the apb_presetn bound above.
set_false_path -hold -from [get_ports apb_presetn]

# Budgets at the core ports
set outside [at_mean_arrival clk]

# Symbols from the equalizer and to the demapper
set_input_delay {*}$outside -max 425 [get_ports {sym_in_data[*] sym_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {sym_in_data[*] sym_in_valid}]
set_output_delay {*}$outside -max 375 [get_ports {sym_out_data[*] sym_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {sym_out_data[*] sym_out_valid}]

# Soft-bit pass-through
set_input_delay {*}$outside -max 470 [get_ports {soft_in_data[*] soft_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {soft_in_data[*] soft_in_valid}]
set_output_delay {*}$outside -max 470 [get_ports {soft_out_data[*] soft_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {soft_out_data[*] soft_out_valid}]

# Core scan chains, sixteen through the tiles and two in the top
set scan_budget [expr {0.5 * $clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$outside -max $scan_budget [get_ports scan_mode]
set_input_delay {*}$outside -min 0 [get_ports scan_mode]

# Budgets at the APB ports
set bus_side [at_mean_arrival apb_pclk]

# Register interface
set_input_delay {*}$bus_side -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$bus_side -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$bus_side -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$bus_side -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# APB scan chain
set_input_delay {*}$bus_side -max [expr {0.5 * $apb_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$bus_side -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$bus_side -max [expr {0.5 * $apb_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$bus_side -min 0 [get_ports {scan_out[18]}]
