name,figure,value
cpr_tile,bench_cycles,3609
cpr_tile,bench_latency_cycles,45
cpr_tile,bench_symbols_per_enabled_cycle,32
cpr_tile,cell_area_um2,7960.11
cpr_tile,core_area_um2,13920.5
cpr_tile,die_area_um2,14467
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,4
cpr_tile,hold_slack_ns,0.008567
cpr_tile,period_ns,0.941
cpr_tile,power_mw,34.8411
cpr_tile,setup_slack_ns,0.013159
cpr_tile,synth_cells,60951
cpr_tile,timed_endpoints,14220
cpr_tile,wire_length_um,197361
cpr_top,bench_cycles,3609
cpr_top,bench_latency_cycles,45
cpr_top,bench_symbols_per_enabled_cycle,32
cpr_top,cell_area_um2,6026.13
cpr_top,core_area_um2,150793
cpr_top,die_area_um2,150793
cpr_top,excepted_endpoints,310
cpr_top,exceptions,19
cpr_top,hold_slack_ns,-0.059174
cpr_top,max_delays_ns,15.941
cpr_top,period_ns,0.941
cpr_top,power_mw,398.516
cpr_top,setup_slack_ns,0.005343
cpr_top,synth_cells,22541
cpr_top,timed_endpoints,35513
cpr_top,wire_length_um,996217
