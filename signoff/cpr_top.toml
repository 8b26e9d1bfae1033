# cpr_top sign-off configuration
include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"

[files]
synth = "build/cpr_top/results/asap7/cpr_top/base/1_synth.v"
odb = "build/cpr_top/results/asap7/cpr_top/base/6_final.odb"
gds = "build/cpr_top/results/asap7/cpr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top/shift.sdc"]

# SRAM, modelled behaviourally because the kit ships an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Tile, hardened once and placed eight times
[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/results/asap7/cpr_tile/base/6_final.gds"
lib = { slow = "build/cpr_tile/views/cpr_tile_slow.lib", fast = "build/cpr_tile/views/cpr_tile_fast.lib", typical = "build/cpr_tile/views/cpr_tile_typical.lib" }

# Drivers and loads at every port, and the port budgets in shift mode, which
# keeps the functional budgets of the specification
[[timing.port]]
name = "sym_in_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "sym_out_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "soft_in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "soft_out_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# No flop captures a scan input in func, so the chains get their budgets in
# shift and a nominal 100 ps here
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"
