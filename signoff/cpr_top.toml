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

# Every register of the APB port holds at most 16 bits; the interface
# specification (APB port) has writes to undefined bits ignored
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register defines bits 31:16, whose writes the APB port ignores"

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

# Clock-domain crossings between clk and apb_pclk (architecture, Clocks and
# resets): settings by a level request and acknowledge, the slip count by a
# snapshot handshake, each reset synchronized in its own domain
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bus.settings_request", "u_register_bus.snapshot_request", "u_register_core.core_ready", "u_register_core.settings_ack", "u_register_core.snapshot_ack"]
reason = "levels of the settings and snapshot handshakes and the core-ready flag, each into a two-stage synchroniser in the other domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_register_bus.u_reset_sync.stage1"]
reason = "APB reset, synchronized in the apb_pclk domain and used synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_control.u_reset_sync.stage1"]
reason = "core reset input, synchronized in the clk domain and used synchronously"

[[crossing]]
scheme = "reset"
from = ["u_core_control.core_reset"]
reason = "the registered core reset, synchronized into the apb_pclk domain so that the bus side marks the settings as not loaded"

[[crossing]]
scheme = "qualified"
from = ["u_register_bus.transfer_step", "u_register_bus.transfer_ring_outer", "u_register_bus.transfer_ring_inner"]
to = ["u_register_core.cfg_step", "u_register_core.cfg_ring_outer", "u_register_core.cfg_ring_inner"]
reason = "settings held on the bus side while the request is up; the core loads them on its synchronised request and then acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_register_core.snapshot_count"]
to = ["u_register_bus.slip_data"]
reason = "slip count held in the core's snapshot while the acknowledge is up; the bus side loads it on its synchronised acknowledge"

# One-line faults that the project's own checks must catch
[[fault]]
name = "sram_setup_uncertainty_func"
patch = "tests/cases/fault_sram_setup_func.patch"
command = "make check-sdc"
says = "has -hold alone"

[[fault]]
name = "sram_setup_uncertainty_shift"
patch = "tests/cases/fault_sram_setup_shift.patch"
command = "make check-sdc"
says = "has -hold alone"
