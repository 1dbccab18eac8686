# Ilminster-LRC sign-off limits

kind = "block"
kit = "asap7"

# Planned size, as a ceiling of twice the 80,000-cell estimate
cells = 160000

# Both clocks come from one source, phase-aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at every instance: 2.0 and 1.2 mW at 1.45 GHz, scaled with the clock to 1.7 GHz
[power]
macro_mw.fakeram_256x64 = 2.35
macro_mw.fakeram7_128x64 = 1.41

# Functional clocks, 1.7 GHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.588
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.041]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.041]

# Stream in, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Stream out, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
load_ff = 10

# AXI4-Lite, south edge
[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

# Interrupt, south edge
[[timing.port]]
name = ["irq"]
modes = ["func", "shift"]
output_ns = [0.0, 0.700]
optional = true

# Scan, south edge, shift mode only
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

# Resets, south edge
[[timing.port]]
name = ["core_rst_n", "ctrl_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained workload, 192-sector slices at two lanes
[[goal]]
figure = "bench_slice_cycles"
max = 3072

# Die, at most the outline frozen with the two-lane RTL (1.3:1 at 62% utilization:
# 208.706 x 161.419 um)
[[goal]]
figure = "die_area_um2"
max = 33690
