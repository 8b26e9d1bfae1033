# FRANCOLIN-CPR tile: limits from the specification
kind = "block"
kit = "asap7"

# planned size, twice the tile estimate of 30,000 cells
cells = 60000

# static IR drop: the tile's share of the 3% per rail
[limits]
ir_drop_pct = 0.5

# tiles route and carry their grid on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline fixed at RTL freeze: 85.05 x 170.1 um, the 1:2 tile that holds its
# cells at the 58% utilization of the specification
[[goal]]
figure = "die_area_um2"
max = 14470
