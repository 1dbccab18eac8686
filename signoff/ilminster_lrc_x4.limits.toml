# Ilminster-LRC four-lane part: sign-off limits

kind = "block"
kit = "asap7"

# Planned size, as a ceiling of twice the four-lane estimate of 95,000 synthesized cells
cells = 190000

# Both clocks come from one source, phase-aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at every instance at 1.45 GHz
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2

# Functional clocks, 1.45 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.380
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

# Sustained workload, 192-sector slices at four lanes
[[goal]]
figure = "bench_slice_cycles"
max = 1536
