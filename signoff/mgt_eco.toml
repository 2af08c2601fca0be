include = "signoff/mgt.limits.toml"
design = "design.json"

# Another build folder is given with -D flow=FOLDER. Each round's proof reads that
# round's database, given with -D database=eco1g/6_eco_roundN.
[vars]
flow = "build/flow"
database = "eco1g/6_final"

[files]
synth = "$flow/results/asap7/mgt/base/1_2_yosys.v"
odb = "$flow/results/asap7/mgt/$database.odb"
gds = "$flow/results/asap7/mgt/eco1g/6_final.gds"

# FROZEN BASE
# The 1.0 GHz revision starts from the base revision's routed database and may only
# resize, swap Vt and add data buffers. A clock buffer resized in place is the only
# change that goes under except.
# The rounds route signals on M2 to M7, so the layers that only the power grid
# uses, V7 to M9, are held too. The sign-off has no key for the macros:
# scripts/frozen_macros.py holds them after every round and in make signoff-eco1g.
[frozen]
start = "$flow/results/asap7/mgt/eco/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
# The base revision's ECO already resizes the SRAM clock taps whose lead at FF is
# under 40 ps, so the rounds change no clock tree cell.
reason = "timing ECO of the frozen base database for the 1.0 GHz clock"

# HAND-OFF VIEWS
# The committed abstract and timing models of this revision are the ones that make
# handoff-eco1g writes from the signed-off database; make signoff writes them first.
[[rebuilt]]
committed = "views/eco1g/mgt.lef"
built = "build/handoff/eco1g/mgt.lef"

[[rebuilt]]
committed = "views/eco1g/lib/*.lib"
built = "build/handoff/eco1g/lib/*.lib"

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
vars = { clk_period = "1000.0" }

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
workload = "test=workload +period_ns=1.0"
# Power over the measured windows of sustained lookups, as the workload prints them
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Feed points of the chip's bumps, 16 um pads on a 50 um grid for each rail, on the
# M9 straps under each pad. Written by scripts/power_sources.py from the database.
sources.VDD = [
  ["M9", 10.260, 19.920],
  ["M9", 10.260, 23.920],
  ["M9", 10.260, 27.920],
  ["M9", 10.260, 31.920],
  ["M9", 10.260, 35.920],
  ["M9", 21.060, 19.920],
  ["M9", 21.060, 23.920],
  ["M9", 21.060, 27.920],
  ["M9", 21.060, 31.920],
  ["M9", 21.060, 35.920],
  ["M9", 64.260, 19.920],
  ["M9", 64.260, 23.920],
  ["M9", 64.260, 27.920],
  ["M9", 64.260, 31.920],
  ["M9", 64.260, 35.920],
  ["M9", 107.460, 19.920],
  ["M9", 107.460, 23.920],
  ["M9", 107.460, 27.920],
  ["M9", 107.460, 31.920],
  ["M9", 107.460, 35.920],
  ["M9", 118.260, 19.920],
  ["M9", 118.260, 23.920],
  ["M9", 118.260, 27.920],
  ["M9", 118.260, 31.920],
  ["M9", 118.260, 35.920],
  ["M9", 161.460, 19.920],
  ["M9", 161.460, 23.920],
  ["M9", 161.460, 27.920],
  ["M9", 161.460, 31.920],
  ["M9", 161.460, 35.920],
  ["M9", 172.260, 19.920],
  ["M9", 172.260, 23.920],
  ["M9", 172.260, 27.920],
  ["M9", 172.260, 31.920],
  ["M9", 172.260, 35.920],
  ["M9", 215.460, 19.920],
  ["M9", 215.460, 23.920],
  ["M9", 215.460, 27.920],
  ["M9", 215.460, 31.920],
  ["M9", 215.460, 35.920],
  ["M9", 258.660, 19.920],
  ["M9", 258.660, 23.920],
  ["M9", 258.660, 27.920],
  ["M9", 258.660, 31.920],
  ["M9", 258.660, 35.920],
  ["M9", 269.460, 19.920],
  ["M9", 269.460, 23.920],
  ["M9", 269.460, 27.920],
  ["M9", 269.460, 31.920],
  ["M9", 269.460, 35.920],
  ["M9", 312.660, 19.920],
  ["M9", 312.660, 23.920],
  ["M9", 312.660, 27.920],
  ["M9", 312.660, 31.920],
  ["M9", 312.660, 35.920],
  ["M9", 366.660, 19.920],
  ["M9", 366.660, 23.920],
  ["M9", 366.660, 27.920],
  ["M9", 366.660, 31.920],
  ["M9", 366.660, 35.920],
  ["M9", 409.860, 19.920],
  ["M9", 409.860, 23.920],
  ["M9", 409.860, 27.920],
  ["M9", 409.860, 31.920],
  ["M9", 409.860, 35.920],
  ["M9", 420.660, 19.920],
  ["M9", 420.660, 23.920],
  ["M9", 420.660, 27.920],
  ["M9", 420.660, 31.920],
  ["M9", 420.660, 35.920],
  ["M9", 10.260, 69.920],
  ["M9", 10.260, 73.920],
  ["M9", 10.260, 77.920],
  ["M9", 10.260, 81.920],
  ["M9", 10.260, 85.920],
  ["M9", 21.060, 69.920],
  ["M9", 21.060, 73.920],
  ["M9", 21.060, 77.920],
  ["M9", 21.060, 81.920],
  ["M9", 21.060, 85.920],
  ["M9", 64.260, 69.920],
  ["M9", 64.260, 73.920],
  ["M9", 64.260, 77.920],
  ["M9", 64.260, 81.920],
  ["M9", 64.260, 85.920],
  ["M9", 107.460, 69.920],
  ["M9", 107.460, 73.920],
  ["M9", 107.460, 77.920],
  ["M9", 107.460, 81.920],
  ["M9", 107.460, 85.920],
  ["M9", 118.260, 69.920],
  ["M9", 118.260, 73.920],
  ["M9", 118.260, 77.920],
  ["M9", 118.260, 81.920],
  ["M9", 118.260, 85.920],
  ["M9", 161.460, 69.920],
  ["M9", 161.460, 73.920],
  ["M9", 161.460, 77.920],
  ["M9", 161.460, 81.920],
  ["M9", 161.460, 85.920],
  ["M9", 172.260, 69.920],
  ["M9", 172.260, 73.920],
  ["M9", 172.260, 77.920],
  ["M9", 172.260, 81.920],
  ["M9", 172.260, 85.920],
  ["M9", 215.460, 69.920],
  ["M9", 215.460, 73.920],
  ["M9", 215.460, 77.920],
  ["M9", 215.460, 81.920],
  ["M9", 215.460, 85.920],
  ["M9", 258.660, 69.920],
  ["M9", 258.660, 73.920],
  ["M9", 258.660, 77.920],
  ["M9", 258.660, 81.920],
  ["M9", 258.660, 85.920],
  ["M9", 269.460, 69.920],
  ["M9", 269.460, 73.920],
  ["M9", 269.460, 77.920],
  ["M9", 269.460, 81.920],
  ["M9", 269.460, 85.920],
  ["M9", 312.660, 69.920],
  ["M9", 312.660, 73.920],
  ["M9", 312.660, 77.920],
  ["M9", 312.660, 81.920],
  ["M9", 312.660, 85.920],
  ["M9", 366.660, 69.920],
  ["M9", 366.660, 73.920],
  ["M9", 366.660, 77.920],
  ["M9", 366.660, 81.920],
  ["M9", 366.660, 85.920],
  ["M9", 409.860, 69.920],
  ["M9", 409.860, 73.920],
  ["M9", 409.860, 77.920],
  ["M9", 409.860, 81.920],
  ["M9", 409.860, 85.920],
  ["M9", 420.660, 69.920],
  ["M9", 420.660, 73.920],
  ["M9", 420.660, 77.920],
  ["M9", 420.660, 81.920],
  ["M9", 420.660, 85.920],
]
sources.VSS = [
  ["M9", 37.260, 19.920],
  ["M9", 37.260, 23.920],
  ["M9", 37.260, 27.920],
  ["M9", 37.260, 31.920],
  ["M9", 37.260, 35.920],
  ["M9", 91.260, 19.920],
  ["M9", 91.260, 23.920],
  ["M9", 91.260, 27.920],
  ["M9", 91.260, 31.920],
  ["M9", 91.260, 35.920],
  ["M9", 134.460, 19.920],
  ["M9", 134.460, 23.920],
  ["M9", 134.460, 27.920],
  ["M9", 134.460, 31.920],
  ["M9", 134.460, 35.920],
  ["M9", 145.260, 19.920],
  ["M9", 145.260, 23.920],
  ["M9", 145.260, 27.920],
  ["M9", 145.260, 31.920],
  ["M9", 145.260, 35.920],
  ["M9", 188.460, 19.920],
  ["M9", 188.460, 23.920],
  ["M9", 188.460, 27.920],
  ["M9", 188.460, 31.920],
  ["M9", 188.460, 35.920],
  ["M9", 242.460, 19.920],
  ["M9", 242.460, 23.920],
  ["M9", 242.460, 27.920],
  ["M9", 242.460, 31.920],
  ["M9", 242.460, 35.920],
  ["M9", 285.660, 19.920],
  ["M9", 285.660, 23.920],
  ["M9", 285.660, 27.920],
  ["M9", 285.660, 31.920],
  ["M9", 285.660, 35.920],
  ["M9", 296.460, 19.920],
  ["M9", 296.460, 23.920],
  ["M9", 296.460, 27.920],
  ["M9", 296.460, 31.920],
  ["M9", 296.460, 35.920],
  ["M9", 339.660, 19.920],
  ["M9", 339.660, 23.920],
  ["M9", 339.660, 27.920],
  ["M9", 339.660, 31.920],
  ["M9", 339.660, 35.920],
  ["M9", 382.860, 19.920],
  ["M9", 382.860, 23.920],
  ["M9", 382.860, 27.920],
  ["M9", 382.860, 31.920],
  ["M9", 382.860, 35.920],
  ["M9", 393.660, 19.920],
  ["M9", 393.660, 23.920],
  ["M9", 393.660, 27.920],
  ["M9", 393.660, 31.920],
  ["M9", 393.660, 35.920],
  ["M9", 436.860, 19.920],
  ["M9", 436.860, 23.920],
  ["M9", 436.860, 27.920],
  ["M9", 436.860, 31.920],
  ["M9", 436.860, 35.920],
  ["M9", 447.660, 19.920],
  ["M9", 447.660, 23.920],
  ["M9", 447.660, 27.920],
  ["M9", 447.660, 31.920],
  ["M9", 447.660, 35.920],
  ["M9", 37.260, 69.920],
  ["M9", 37.260, 73.920],
  ["M9", 37.260, 77.920],
  ["M9", 37.260, 81.920],
  ["M9", 37.260, 85.920],
  ["M9", 91.260, 69.920],
  ["M9", 91.260, 73.920],
  ["M9", 91.260, 77.920],
  ["M9", 91.260, 81.920],
  ["M9", 91.260, 85.920],
  ["M9", 134.460, 69.920],
  ["M9", 134.460, 73.920],
  ["M9", 134.460, 77.920],
  ["M9", 134.460, 81.920],
  ["M9", 134.460, 85.920],
  ["M9", 145.260, 69.920],
  ["M9", 145.260, 73.920],
  ["M9", 145.260, 77.920],
  ["M9", 145.260, 81.920],
  ["M9", 145.260, 85.920],
  ["M9", 188.460, 69.920],
  ["M9", 188.460, 73.920],
  ["M9", 188.460, 77.920],
  ["M9", 188.460, 81.920],
  ["M9", 188.460, 85.920],
  ["M9", 242.460, 69.920],
  ["M9", 242.460, 73.920],
  ["M9", 242.460, 77.920],
  ["M9", 242.460, 81.920],
  ["M9", 242.460, 85.920],
  ["M9", 285.660, 69.920],
  ["M9", 285.660, 73.920],
  ["M9", 285.660, 77.920],
  ["M9", 285.660, 81.920],
  ["M9", 285.660, 85.920],
  ["M9", 296.460, 69.920],
  ["M9", 296.460, 73.920],
  ["M9", 296.460, 77.920],
  ["M9", 296.460, 81.920],
  ["M9", 296.460, 85.920],
  ["M9", 339.660, 69.920],
  ["M9", 339.660, 73.920],
  ["M9", 339.660, 77.920],
  ["M9", 339.660, 81.920],
  ["M9", 339.660, 85.920],
  ["M9", 382.860, 69.920],
  ["M9", 382.860, 73.920],
  ["M9", 382.860, 77.920],
  ["M9", 382.860, 81.920],
  ["M9", 382.860, 85.920],
  ["M9", 393.660, 69.920],
  ["M9", 393.660, 73.920],
  ["M9", 393.660, 77.920],
  ["M9", 393.660, 81.920],
  ["M9", 393.660, 85.920],
  ["M9", 436.860, 69.920],
  ["M9", 436.860, 73.920],
  ["M9", 436.860, 77.920],
  ["M9", 436.860, 81.920],
  ["M9", 436.860, 85.920],
  ["M9", 447.660, 69.920],
  ["M9", 447.660, 73.920],
  ["M9", 447.660, 77.920],
  ["M9", 447.660, 81.920],
  ["M9", 447.660, 85.920],
]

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
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers and both clocks come from one tester"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "APB4 protection is not used, and register addresses are word aligned"

# CLOCK RAISE
# The locked 1.0417 ns stays the ceiling of [[timing.clock]]. An entry of 1.0 ns here
# would follow the locked one and never bind, so this goal holds the raised period.
[[goal]]
figure = "period_ns"
max = 1.0
