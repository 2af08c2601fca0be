include = "signoff/mgt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mgt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mgt/base/6_final.odb"
gds = "build/flow/results/asap7/mgt/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload"

# PORTS BEYOND THE LOCKED BUDGETS
# Scan ports are timed in functional mode only because their chain ends are real
# paths there; the budget is that of the request and result ports.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan shift runs both clocks at 10 ns from the tester, and every port has 40% of
# the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_apb_reset.second_stage_n"]
modes = ["func"]
reason = "the APB domain's synchronized reset resets the core half of the crossing through a second synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
modes = ["func"]
reason = "four-phase request and acknowledge of the APB crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*", "u_apb.read_data_held", "u_apb.error_held"]
modes = ["func"]
reason = "address, data and response words are held stable while the request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n", "u_apb.*"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers and both clocks come from one tester"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "APB4 protection is not used, and register addresses are word aligned"
