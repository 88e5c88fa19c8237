# Pothosa-PRS sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on the synthesized count: twice the planned 50,000 cells
cells = 100000

# 3% per rail at 1.25 times the peak load is 2.4% at the peak load
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# The SRAM views already charge about 2.65 mW for each clocked macro. These
# figures bring a way bank to its estimated 3.0 mW and a header buffer to
# 3.5 mW. The action table's view is above its 0.8 mW estimate already.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 0.35
macro_mw.fakeram7_64x256 = 0.85

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Ingress, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# AHB-Lite, north edge
[[timing.port]]
name = ["h*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Field streams and credits, east edge
[[timing.port]]
name = ["fld_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

# Two transitions per cycle on the workload
[[goal]]
figure = "bench_transitions_per_cycle"
min = 2.0

# Transition loop of four cycles or fewer
[[goal]]
figure = "bench_max_loop_cycles"
max = 4

# Outline fixed at RTL freeze: die 229.23 x 144.99 um, from the core that
# 53% starting utilization gives at 1.6:1
[[goal]]
figure = "die_area_um2"
min = 33235.0
max = 33237.0
