# cpr_tile sign-off configuration
include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/results/asap7/cpr_tile/base/1_synth.v"
odb = "build/cpr_tile/results/asap7/cpr_tile/base/6_final.odb"
gds = "build/cpr_tile/results/asap7/cpr_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile/shift.sdc"]

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"
