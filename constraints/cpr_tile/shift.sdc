# cpr_tile scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift
# Hold scan_en high so that every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high. Its port drives the clock gates without a buffer, which
# passes only for a constant port. Held at 1, it turns on the gates' conditional
# fall arc, and OpenSTA as the flow runs it drops their default arc, so the
# flow's own sessions in this mode leave the registers behind the gates
# untimed. Sign-off's timing of this mode passes the clock through the gates
# and times those registers too. The functional mode times every SI pin.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets at the boundary
# Every port but en is registered on both sides, so each side gets half the
# period. The top drives en from one register at the spine centre through a
# buffered tree and must reach the tile pin within 30% of the period. The tile
# keeps the remaining 70%. The shift clock keeps the functional fractions.
set registered [expr {0.5 * $clk_period}]
set enable_arrival [expr {0.3 * $clk_period}]
set outside [at_mean_arrival clk]

# Symbols
set_input_delay {*}$outside -max $registered [get_ports {raw_data[*] dl1_data[*] dl2_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {raw_data[*] dl1_data[*] dl2_data[*]}]
set_output_delay {*}$outside -max $registered [get_ports {out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*]}]

# Estimates to and from the spine
set_input_delay {*}$outside -max $registered [get_ports {total_data[*] seed_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {total_data[*] seed_data[*]}]
set_output_delay {*}$outside -max $registered [get_ports {part_data[*] seedraw_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {part_data[*] seedraw_data[*]}]

# Settings bus
set_input_delay {*}$outside -max $registered [get_ports {cfg_ring_inner[*] cfg_ring_outer[*] cfg_step[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_ring_inner[*] cfg_ring_outer[*] cfg_step[*]}]

# Reset and enable
set_input_delay {*}$outside -max $registered [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $enable_arrival [get_ports en]
set_input_delay {*}$outside -min 0 [get_ports en]

# Scan chains
set_input_delay {*}$outside -max $registered [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $registered [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
