# Seam aligner sign-off limits of the compact outline, from the implementation
# requirements. They differ from the 1.0 limits in one item: the outline,
# which is fixed from the 2.0 content at 65% utilization instead of 53%.
kind = "block"
kit = "asap7"

# Planned size is about 51,000 placed cells; this is a ceiling at twice that.
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full activity, as the requirements assume for the IR drop.
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

# Clocks: hold and setup uncertainty of 8 and 30 ps in every mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Sensor receiver link, west edge
[[timing.port]]
name = "rx_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ISP links, east edge
[[timing.port]]
name = "isp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB and test pins, south edge, at half the APB period; every port in scan shift
[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained workload: five seams within the 10,000 cycles of a line at 100 kHz
[[goal]]
figure = "bench_line_cycles"
max = 10000

# Memory BIST over all 20 macros
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Compact outline: cells, taps and macros at 65% utilization of a 2:1 core,
# at most 45,800 um2 of die with the 2.16 um margin (1.0: 55,863 um2)
[[goal]]
figure = "die_area_um2"
max = 45800
