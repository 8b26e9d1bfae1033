# FRANCOLIN-CPR top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice its estimate of 18,000 cells
cells = 36000

# static IR drop: 3% per rail, shared as 2.5% in the top and 0.5% in the tile
[limits]
ir_drop_pct = 2.5

# signal routing M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM macro is taken as 5 mW
[power]
macro_mw.fakeram7_64x256 = 5.0

# core clock, 1.0625 GHz in function, 200 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# symbols from the abutting equalizer
[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# derotated symbols to the demapper
[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# soft-bit pass-through bus, from and to the distant FEC path
[[timing.port]]
name = "soft_in_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "soft_out_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# APB register interface
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput of the sustained workload: 32 symbols per enabled cycle
[[goal]]
figure = "bench_symbols_per_enabled_cycle"
min = 32.0

# fixed latency from input port to output port
[[goal]]
figure = "bench_latency_cycles"
max = 64

# outline fixed at RTL freeze: eight tiles of 14,467 um2 and the top's own
# area at the 52% utilization of the specification, for 18,264 um2 of top
# cells and SRAMs
[[goal]]
figure = "die_area_um2"
max = 150860
