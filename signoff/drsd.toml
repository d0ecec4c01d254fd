include = "signoff/drsd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/drsd.v"
def = "build/flow/final/drsd.def"
gds = "build/flow/final/drsd.gds"

[[mode]]
name = "func"
sdc = ["constraints/drsd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drsd.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# PORTS WITHOUT A BUDGET
# Clocks, resets and test ports have no functional budget in the limits, but the SDC drives
# and loads them as the other ports.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its own domain through a two-stage synchronizer (reset_sync) for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the ports drive the internal resets directly while scan shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config_crossing.cfg_req", "u_apb_regs.u_config_crossing.cfg_ack", "u_apb_regs.u_status_crossing.status_req", "u_apb_regs.u_status_crossing.status_ack"]
reason = "request and acknowledge toggles of the configuration and status transfers, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config_crossing.cfg_bus_*", "u_apb_regs.u_status_crossing.status_bus_*"]
reason = "held buses, loaded only while no transfer is in flight and captured when the synchronized toggle differs from the acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flip-flops for scan flip-flops and stitches the chains; the RTL ties scan_out low"

[power]
workload = "test=workload"
