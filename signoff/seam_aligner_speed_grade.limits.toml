# Seam aligner sign-off limits at the 1.2 GHz speed grade, from the
# implementation requirements with the core clock at 1.2 GHz. They differ
# from the 1.0 GHz limits in three items: the core clock's period, the macro
# power at full activity, which scales with the clock, and the line budget of
# a 140 kHz line.
kind = "block"
kit = "asap7"

# Planned size is about 51,000 placed cells; this is a ceiling at twice that.
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full activity at 1.2 GHz: 4 and 2.5 mW at 1.0 GHz, scaled
# with the clock, as the requirements assume for the IR drop.
[power]
macro_mw = { fakeram_256x128 = 4.8, fakeram_256x64 = 3.0 }

# Clocks: hold and setup uncertainty of 8 and 30 ps in every mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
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

# Sensor receiver link, west edge: the receiver's own 650 ps, whatever the clock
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

# Sustained workload: five seams within the 8,571 cycles of a line at 140 kHz
[[goal]]
figure = "bench_line_cycles"
max = 8571

# Memory BIST over all 20 macros
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline of release 1.0, kept by the grade: cells, taps and macros at 53%
# utilization of a 2:1 core of 327.78 x 163.89 um, in a die of 332.10 x 168.21 um
[[goal]]
figure = "die_area_um2"
min = 55800
max = 55930
