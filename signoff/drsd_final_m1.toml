include = "signoff/drsd.limits.toml"
design = "design_final_m1.json"
# The final drop's runs chain a CSI case after each base run, so a run of the routed netlist
# simulates up to 3 ms, about 20 minutes at 2.5 us/s, which is the gate simulation's time-out.
patience = 3

[vars]
build = "build/final_m1"

[files]
synth = "$build/synth/drsd.v"
def = "$build/final/drsd.def"
gds = "$build/final/drsd.gds"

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

# FROZEN MASKS
# Metal revision 1 is made in metal alone on release 1.1's final-drop database: the cells,
# fill, outline and pins stay, and so do M6 to M9 with the vias V5 to V8.
[frozen]
start = "build/final_drop/final/drsd.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only fix may remake only the masks of M1 to M5 and the vias below M6"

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

# The SDC times scan_in and scan_out in func mode at a quarter of the core period, so that the
# chain ends stay registered next to their pins; the limits give them no functional budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.226]
output_ns = [0.0, 0.226]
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
scheme = "synchroniser"
from = ["u_apb_regs.u_config_crossing.cfg_req", "u_apb_regs.u_config_crossing.cfg_ack", "u_apb_regs.u_status_crossing.status_req", "u_apb_regs.u_status_crossing.status_ack"]
reason = "request and acknowledge toggles of the configuration and status transfers, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config_crossing.cfg_bus_*", "u_apb_regs.u_status_crossing.status_bus_*"]
reason = "held buses, loaded only while no transfer is in flight and captured when the synchronized toggle differs from the acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain that ends on a register-file flip-flop drives its scan_out port, which only the tester reads, in shift mode; in func mode the port carries no data to any receiver"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register is wider than 24 bits, so the top byte of a write is never stored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flip-flops for scan flip-flops and stitches the chains; the RTL ties scan_out low"

[power]
workload = "test=csi_workload"
# Bumps of each rail on the chip's 50 um grid, VSS offset from VDD by half a pitch both ways,
# so that VSS bumps also stand on the block's west and south edges. A bump feeds every strap
# of its net under its 16 um pad, at the pad's centre line (1 um inside the edge for a bump
# on the edge).
sources.VDD = [["M9", 19.9, 25.0], ["M9", 25.3, 25.0], ["M9", 30.7, 25.0], ["M9", 68.5, 25.0], ["M9", 73.9, 25.0], ["M9", 79.3, 25.0], ["M9", 117.1, 25.0], ["M9", 122.5, 25.0], ["M9", 127.9, 25.0], ["M9", 171.1, 25.0], ["M9", 176.5, 25.0], ["M9", 181.9, 25.0], ["M9", 219.7, 25.0], ["M9", 225.1, 25.0], ["M9", 230.5, 25.0], ["M9", 19.9, 75.0], ["M9", 25.3, 75.0], ["M9", 30.7, 75.0], ["M9", 68.5, 75.0], ["M9", 73.9, 75.0], ["M9", 79.3, 75.0], ["M9", 117.1, 75.0], ["M9", 122.5, 75.0], ["M9", 127.9, 75.0], ["M9", 171.1, 75.0], ["M9", 176.5, 75.0], ["M9", 181.9, 75.0], ["M9", 219.7, 75.0], ["M9", 225.1, 75.0], ["M9", 230.5, 75.0], ["M9", 19.9, 125.0], ["M9", 25.3, 125.0], ["M9", 30.7, 125.0], ["M9", 68.5, 125.0], ["M9", 73.9, 125.0], ["M9", 79.3, 125.0], ["M9", 117.1, 125.0], ["M9", 122.5, 125.0], ["M9", 127.9, 125.0], ["M9", 171.1, 125.0], ["M9", 176.5, 125.0], ["M9", 181.9, 125.0], ["M9", 219.7, 125.0], ["M9", 225.1, 125.0], ["M9", 230.5, 125.0]]
sources.VSS = [["M9", 1.0, 1.0], ["M9", 6.4, 1.0], ["M9", 44.2, 1.0], ["M9", 49.6, 1.0], ["M9", 55.0, 1.0], ["M9", 92.8, 1.0], ["M9", 98.2, 1.0], ["M9", 103.6, 1.0], ["M9", 146.8, 1.0], ["M9", 152.2, 1.0], ["M9", 157.6, 1.0], ["M9", 195.4, 1.0], ["M9", 200.8, 1.0], ["M9", 206.2, 1.0], ["M9", 1.0, 50.0], ["M9", 6.4, 50.0], ["M9", 44.2, 50.0], ["M9", 49.6, 50.0], ["M9", 55.0, 50.0], ["M9", 92.8, 50.0], ["M9", 98.2, 50.0], ["M9", 103.6, 50.0], ["M9", 146.8, 50.0], ["M9", 152.2, 50.0], ["M9", 157.6, 50.0], ["M9", 195.4, 50.0], ["M9", 200.8, 50.0], ["M9", 206.2, 50.0], ["M9", 1.0, 100.0], ["M9", 6.4, 100.0], ["M9", 44.2, 100.0], ["M9", 49.6, 100.0], ["M9", 55.0, 100.0], ["M9", 92.8, 100.0], ["M9", 98.2, 100.0], ["M9", 103.6, 100.0], ["M9", 146.8, 100.0], ["M9", 152.2, 100.0], ["M9", 157.6, 100.0], ["M9", 195.4, 100.0], ["M9", 200.8, 100.0], ["M9", 206.2, 100.0], ["M9", 1.0, 150.0], ["M9", 6.4, 150.0], ["M9", 44.2, 150.0], ["M9", 49.6, 150.0], ["M9", 55.0, 150.0], ["M9", 92.8, 150.0], ["M9", 98.2, 150.0], ["M9", 103.6, 150.0], ["M9", 146.8, 150.0], ["M9", 152.2, 150.0], ["M9", 157.6, 150.0], ["M9", 195.4, 150.0], ["M9", 200.8, 150.0], ["M9", 206.2, 150.0]]
