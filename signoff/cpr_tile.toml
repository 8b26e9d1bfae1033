# cpr_tile sign-off configuration
include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

# Build folder of the tile that is judged; -D work=build/NAME judges another
[vars]
work = "build/cpr_tile"

[files]
synth = "$work/results/asap7/cpr_tile/base/1_synth.v"
odb = "$work/results/asap7/cpr_tile/base/6_final.odb"
gds = "$work/results/asap7/cpr_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile/shift.sdc"]

# Port budgets of the tile boundary: half the period on registered ports,
# en within 30% of the period at the tile pin
[[timing.port]]
name = "en"
modes = ["func"]
input_ns = [0.0, 0.2823]

[[timing.port]]
name = "en"
modes = ["shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

# Tile's own testbench, which judges the tile's ports in every cycle
[[extra_bench]]
top = "cpr_tile_tb"
files = ["tests/tb/cpr_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream", "+test=windows", "+test=resets"]

# One-line faults that the tests must catch. Sign-off's bench check runs the
# design's bench alone (the top's testbench), and the tile testbench runs in
# the coverage and mutant checks, so the tile testbench's own target stands
# for it here.
[[fault]]
name = "phase_select_distance"
patch = "tests/cases/fault_phase_select_distance.patch"
command = "make check-tile-bench"
says = "check-tile-bench: windows fails"
