kind = "block"
kit = "asap7"
cells = 100000                          # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
# A 256x64, 256x128 and 256x256 count as 3, 5 and 9 mW. The Liberty view gives 2.7 mW
# of each when clocked every cycle at 960 MHz, so only the rest is added here.
[power]
macro_mw.fakeram_256x64 = 0.3
macro_mw.fakeram_256x128 = 2.3
macro_mw.fakeram7_256x256 = 6.3

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0417                      # 960 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.240]

# PORT BUDGETS
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 996

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# OUTLINE, FIXED AT RTL FREEZE
# Die 454.896 x 105.840 um around a 450.576 x 101.520 um core: the frozen netlist's
# cells and the 14 macros at 52% starting utilization in a strip of about 4.5:1.
[[goal]]
figure = "die_area_um2"
min = 48140
max = 48150
